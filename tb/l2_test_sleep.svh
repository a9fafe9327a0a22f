// Decay, hints and wake tokens
class l2_test_sleep extends l2_env;
  int awake_latency;
  int wake_time;

  // Wakes granted by class. A request's class reaches the scheduler two
  // cycles after the bank changes it, so where a demand joins a hint request
  // the split between the counters is not pinned, only the total.
  task counters_moved(logic [31:0] demand_before, logic [31:0] hint_before, int demand_step,
                      int hint_least, int hint_most, string what);
    logic [31:0] demand;
    logic [31:0] hint_count;
    wake_counters(demand, hint_count);
    $display("%s: %0d demand and %0d hint wakes", what, demand - demand_before, hint_count - hint_before);
    if (demand - demand_before != demand_step)
      fail($sformatf("%s: WAKE_DEMAND grew by %0d, want %0d", what, demand - demand_before, demand_step));
    if (hint_count - hint_before < hint_least || hint_count - hint_before > hint_most)
      fail($sformatf("%s: WAKE_HINT grew by %0d, want %0d to %0d", what, hint_count - hint_before,
                     hint_least, hint_most));
  endtask

  task total_moved(logic [31:0] demand_before, logic [31:0] hint_before, int least, int most, string what);
    logic [31:0] demand;
    logic [31:0] hint_count;
    int total;
    wake_counters(demand, hint_count);
    total = int'(demand - demand_before) + int'(hint_count - hint_before);
    $display("%s: %0d demand and %0d hint wakes", what, demand - demand_before, hint_count - hint_before);
    if (total < least || total > most)
      fail($sformatf("%s: %0d wakes granted, want %0d to %0d", what, total, least, most));
  endtask

  function int pending_count(logic [31:0] status);
    return $countones(status[23:16]);
  endfunction

  task body();
    l2_core_txn txn;
    l2_core_txn first;
    l2_core_txn second;
    l2_core_txn all[BANKS];
    logic [31:0] demand;
    logic [31:0] hint_count;
    logic [31:0] status;
    longint first_beat[$];
    bit waking_seen;

    memory.latency_min = 6;
    memory.latency_max = 6;
    wake_time = 8;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 1; set <= 5; set++) begin
        void'(send(0, OP_READ, addr_of(bank, set, 1)));
        void'(send(1, OP_READ, addr_of(bank, set, 2)));
      end
    end
    wait_quiet();
    read(2, addr_of(0, 1, 1), txn);
    awake_latency = txn.latency();

    // A subarray sleeps between LIMIT and LIMIT + 1 ticks after its last
    // access. The probes leave about 20 cycles to either bound, because the
    // access spans T1 and the data stage.
    configure(1, 16, 3, wake_time);
    read(0, addr_of(6, 1, 1), txn);
    cycles(3 * 16 - 24);
    read(0, addr_of(6, 1, 1), txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("a subarray idle for under DECAY_LIMIT ticks slept (latency %0d)", txn.latency()));
    cycles(4 * 16 + 10);
    read(0, addr_of(6, 1, 1), txn);
    if (txn.latency() != awake_latency + 3 + wake_time + 1)
      fail($sformatf("a subarray idle for over DECAY_LIMIT + 1 ticks did not sleep (latency %0d)",
                     txn.latency()));

    // DECAY_TICK 0 acts as 1
    configure(1, 0, 2, wake_time);
    read(0, addr_of(6, 1, 1), txn);
    cycles(12);
    read(0, addr_of(6, 1, 1), txn);
    if (txn.latency() != awake_latency + 3 + wake_time + 1)
      fail($sformatf("with DECAY_TICK 0 a subarray idle for 12 cycles did not sleep (latency %0d)",
                     txn.latency()));

    // clearing SLEEP_EN stops further sleep and wakes nothing
    wait_asleep(7, 8'hff);
    configure(0, 1, 1, wake_time);
    read(0, addr_of(6, 1, 1), txn);
    cycles(30);
    read(0, addr_of(6, 1, 1), txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("a subarray slept with SLEEP_EN 0 (latency %0d)", txn.latency()));
    bank_status(7, status);
    if (status[7:0] != 8'hff)
      fail($sformatf("clearing SLEEP_EN woke bank 7 subarrays (status %08h)", status));

    configure(1, 4, 2, wake_time);
    for (int bank = 0; bank < BANKS; bank++)
      wait_asleep(bank, 8'hff);

    // R3: HINT, then a demand to another sleeping way of the same bank
    wake_counters(demand, hint_count);
    void'(send(0, OP_HINT, addr_of(2, 1, 1)));
    second = send(0, OP_READ, addr_of(2, 1, 2));
    wait_done(second);
    if (second.latency() > awake_latency + 3 + wake_time + 1)
      fail($sformatf("a demand behind another way's hint took %0d cycles, over %0d", second.latency(),
                     awake_latency + 3 + wake_time + 1));
    cycles(100);
    total_moved(demand, hint_count, 2, 1000, "HINT then a demand to another way");
    bank_status(2, status);
    if (pending_count(status) != 1)
      fail($sformatf("after one HINT bank 2 shows hint-pending %02h", status[23:16]));
    read(1, addr_of(2, 1, 1), txn);
    bank_status(2, status);
    if (status[23:16] != 0)
      fail($sformatf("a demand access left hint-pending %02h", status[23:16]));
    wait_asleep(2, 8'hff);

    // R3: HINT, then a READ of the same line before the grant
    wake_counters(demand, hint_count);
    void'(send(0, OP_HINT, addr_of(3, 1, 1)));
    second = send(0, OP_READ, addr_of(3, 1, 1));
    wait_done(second);
    if (second.latency() > awake_latency + 3 + wake_time + 1)
      fail($sformatf("a READ behind its own HINT took %0d cycles, over %0d", second.latency(),
                     awake_latency + 3 + wake_time + 1));
    cycles(100);
    total_moved(demand, hint_count, 1, 1, "HINT then READ of the same line");
    bank_status(3, status);
    if (status[23:16] != 0)
      fail($sformatf("the READ behind its HINT left hint-pending %02h", status[23:16]));

    // R3: back-to-back wake requests from one bank
    wait_asleep(4, 8'hff);
    wake_counters(demand, hint_count);
    first = send(0, OP_READ, addr_of(4, 1, 1));
    second = send(0, OP_READ, addr_of(4, 1, 2));
    wait_done(second);
    $display("back-to-back wakes: latencies %0d and %0d", first.latency(), second.latency());
    if (second.latency() > awake_latency + 2 * (3 + wake_time + 1) + BEATS)
      fail($sformatf("the second of two back-to-back wakes took %0d cycles", second.latency()));
    counters_moved(demand, hint_count, 2, 0, 0, "back-to-back wakes");

    // two ports reading one sleeping line wake it once
    wait_asleep(5, 8'hff);
    wake_counters(demand, hint_count);
    first = send(1, OP_READ, addr_of(5, 1, 1));
    second = send(2, OP_READ, addr_of(5, 1, 1));
    wait_done(first);
    wait_done(second);
    counters_moved(demand, hint_count, 1, 0, 0, "two READs of one sleeping line");

    // R3: all eight banks wake at once, two grants a cycle
    for (int bank = 0; bank < BANKS; bank++)
      wait_asleep(bank, 8'hff);
    wake_counters(demand, hint_count);
    for (int bank = 0; bank < PORTS; bank++) begin
      all[bank] = send(bank, OP_READ, addr_of(bank, 2, 1));
      all[bank + PORTS] = send(bank, OP_READ, addr_of(bank + PORTS, 2, 1));
    end
    foreach (all[bank])
      wait_done(all[bank]);
    foreach (all[bank]) begin
      int bound;
      first_beat.push_back(all[bank].first_cycle);
      bound = awake_latency + 6 + wake_time + 1 + ((bank >= PORTS) ? BEATS : 0);
      if (all[bank].latency() > bound)
        fail($sformatf("%s took %0d cycles with all banks waking, over %0d", all[bank].describe(),
                       all[bank].latency(), bound));
    end
    first_beat.sort();
    for (int k = 0; k < first_beat.size(); k++) begin
      int early;
      early = 0;
      foreach (first_beat[n]) begin
        if (first_beat[n] <= first_beat[0] + longint'(k))
          early++;
      end
      if (early > 2 * (k + 1))
        fail($sformatf("%0d first beats within %0d cycles of the earliest: more than two wakes a cycle",
                       early, k + 1));
    end
    counters_moved(demand, hint_count, BANKS, 0, 0, "eight banks waking at once");

    // hint-pending and waking bits of a whole set
    configure(1, 4, 2, 40);
    for (int tag = 3; tag <= WAYS; tag++)
      void'(send(2, OP_READ, addr_of(5, 3, tag)));
    void'(send(3, OP_READ, addr_of(5, 3, 1)));
    void'(send(3, OP_READ, addr_of(5, 3, 2)));
    wait_quiet();
    wait_asleep(5, 8'hff);
    wake_counters(demand, hint_count);
    for (int tag = 1; tag <= WAYS; tag++)
      void'(send(0, OP_HINT, addr_of(5, 3, tag)));
    waking_seen = 0;
    for (int n = 0; n < 8; n++) begin
      bank_status(5, status);
      if (status[15:8] != 0)
        waking_seen = 1;
    end
    if (!waking_seen)
      fail("no BANK_STATUS read showed a waking subarray during eight hint wakes of 40 cycles");
    if (status[23:16] != 8'hff)
      fail($sformatf("hints to all eight ways show hint-pending %02h", status[23:16]));
    counters_moved(demand, hint_count, 0, WAYS, 100000, "hints to a whole set");
    for (int tag = 1; tag <= WAYS; tag++)
      void'(send(1, OP_READ, addr_of(5, 3, tag)));
    wait_quiet();
    bank_status(5, status);
    if (status[23:16] != 0)
      fail($sformatf("demand reads of the whole set left hint-pending %02h", status[23:16]));
    configure(0, 1024, 8, 8);
  endtask
endclass
