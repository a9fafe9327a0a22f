// Hit latency to awake and to sleeping subarrays
class l2_test_latency extends l2_env;
  task body();
    l2_core_txn txn;
    int awake[BANKS][PORTS];
    int worst;
    int worst_grant;
    int wake_times[2] = '{8, 5};
    int banks[2] = '{3, 5};

    // one line for every port and bank
    memory.latency_min = 8;
    memory.latency_max = 8;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++)
        void'(send(port, OP_READ, addr_of(bank, 8 + port, 100)));
    end
    wait_quiet();
    cycles(20);

    // awake hits, one at a time
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        read(port, addr_of(bank, 8 + port, 100), txn);
        awake[bank][port] = txn.latency();
        if (txn.latency() > worst)
          worst = txn.latency();
        if (txn.latency() != 8)
          fail($sformatf("%s: awake hit latency %0d, want 8", txn.describe(), txn.latency()));
        cycles(12);
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("awake hit latency %0d is over the bound of 10", worst));

    // demand READ to a sleeping subarray, no other wake pending
    worst_grant = 0;
    foreach (wake_times[i]) begin
      logic [31:0] demand_before;
      logic [31:0] hint_before;
      logic [31:0] demand_after;
      logic [31:0] hint_after;
      int extra;
      int grant;
      configure(1, 4, 2, wake_times[i]);
      wait_asleep(banks[i], 8'hff);
      wake_counters(demand_before, hint_before);
      read(0, addr_of(banks[i], 8, 100), txn);
      extra = txn.latency() - awake[banks[i]][0];
      grant = extra - wake_times[i] - 1;
      $display("bank %0d, WAKE_TIME %0d: sleeping hit latency %0d, wake grant %0d cycles",
               banks[i], wake_times[i], txn.latency(), grant);
      if (grant != 3)
        fail($sformatf("wake grant delay %0d with WAKE_TIME %0d, want 3", grant, wake_times[i]));
      if (grant > worst_grant)
        worst_grant = grant;

      // the woken subarray is awake for the next access
      read(0, addr_of(banks[i], 8, 100), txn);
      if (txn.latency() != awake[banks[i]][0])
        fail($sformatf("%s: hit just after a wake took %0d cycles, want %0d", txn.describe(),
                       txn.latency(), awake[banks[i]][0]));
      wake_counters(demand_after, hint_after);
      if (demand_after != demand_before + 1 || hint_after != hint_before)
        fail($sformatf("one demand wake moved WAKE_DEMAND %0d to %0d and WAKE_HINT %0d to %0d",
                       demand_before, demand_after, hint_before, hint_after));
    end
    $display("FIGURE wake_grant_cycles %0d", worst_grant);
    if (worst_grant > 3)
      fail($sformatf("wake grant delay %0d is over the bound of 3", worst_grant));
    configure(0, 1024, 8, 8);
  endtask
endclass
