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

  // Each subarray in turn, all banks at once, over a set that fills every
  // way. A READ counts as awake below awake_latency + 8 and as asleep from
  // the full wake time on, as ports shared by two banks add a line's beats.
  function int kind_of(l2_core_txn txn);
    if (txn.latency() < awake_latency + 8)
      return 0;
    if (txn.latency() >= awake_latency + 3 + wake_time + 1)
      return 1;
    return 2;
  endfunction

  task read_all_banks(int tag, int want, string what);
    l2_core_txn reads[BANKS];
    for (int bank = 0; bank < BANKS; bank++)
      reads[bank] = send(bank % PORTS, OP_READ, addr_of(bank, 30, tag));
    foreach (reads[bank]) begin
      wait_done(reads[bank]);
      if (want >= 0 && kind_of(reads[bank]) != want)
        fail($sformatf("%s: %s took %0d cycles, want %s", what, reads[bank].describe(), reads[bank].latency(),
                       want ? "a sleeping hit" : "an awake hit"));
    end
  endtask

  task every_subarray();
    logic [31:0] status;
    logic [31:0] demand;
    logic [31:0] hint_count;
    logic [31:0] demand_after;
    logic [31:0] hint_after;

    for (int tag = 1; tag <= WAYS; tag++)
      read_all_banks(tag, -1, "fill");

    // With ticks of 32 cycles and a limit of 2 a subarray sleeps 64 to 96
    // cycles after its last access. Accesses 40 cycles apart, 48 to 56 idle
    // cycles from access to access, keep it awake, and 120 cycles put it to
    // sleep.
    configure(1, 32, 2, wake_time);
    for (int tag = 1; tag <= WAYS; tag++) begin
      read_all_banks(tag, -1, "first access");
      cycles(40);
      read_all_banks(tag, 0, "second access 40 cycles after the first");
      cycles(40);
      read_all_banks(tag, 0, "third access 40 cycles after the second");
      cycles(120);
      read_all_banks(tag, 1, "access after 120 idle cycles");
    end

    // A demand READ wakes its own subarray and no other. The slow decay
    // keeps the woken ones awake while the status is read.
    configure(1, 4, 2, wake_time);
    for (int bank = 0; bank < BANKS; bank++)
      wait_asleep(bank, 8'hff);
    configure(1, 16'hffff, 15, wake_time);
    for (int tag = 1; tag <= WAYS; tag++) begin
      read_all_banks(tag, 1, "demand READ to a sleeping set");
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_status(bank, status);
        if ($countones(~status[7:0]) != tag || status[15:8] != 0)
          fail($sformatf("after %0d demand READs to sleeping ways bank %0d shows status %08h", tag, bank, status));
      end
    end

    // the same with HINTs, which set hint-pending and count as hint wakes
    configure(1, 4, 2, wake_time);
    for (int bank = 0; bank < BANKS; bank++)
      wait_asleep(bank, 8'hff);
    configure(1, 16'hffff, 15, wake_time);
    for (int tag = 1; tag <= WAYS; tag++) begin
      wake_counters(demand, hint_count);
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank % PORTS, OP_HINT, addr_of(bank, 30, tag)));
      wait_quiet();
      cycles(3 + wake_time + 10);
      wake_counters(demand_after, hint_after);
      if (demand_after != demand || hint_after != hint_count + BANKS)
        fail($sformatf("HINTs to way %0d of every bank moved WAKE_DEMAND by %0d and WAKE_HINT by %0d, want 0 and 8",
                       tag, demand_after - demand, hint_after - hint_count));
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_status(bank, status);
        if ($countones(~status[7:0]) != tag || $countones(status[23:16]) != tag || status[15:8] != 0)
          fail($sformatf("after %0d HINTs to sleeping ways bank %0d shows status %08h", tag, bank, status));
      end
    end
    read_all_banks(1, 0, "READ after the hint wakes");
    configure(1, 4, 2, wake_time);
  endtask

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
    int bank_order[BANKS] = '{5, 2, 7, 0, 3, 6, 1, 4};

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

    // Four banks wake at once, one a port. A request is passed over only by
    // a decision that grants two banks ahead of it, so two are granted at
    // once and the other two in the next cycle.
    for (int group = 0; group < 5; group++) begin
      int banks[PORTS];
      int on_time;
      int one_late;
      l2_core_txn reads[PORTS];
      case (group)
        0: banks = '{0, 1, 2, 3};
        1: banks = '{4, 5, 6, 7};
        2: banks = '{1, 3, 5, 7};
        3: banks = '{6, 7, 0, 1};
        default: banks = '{2, 5, 1, 6};
      endcase
      foreach (banks[i])
        wait_asleep(banks[i], 8'hff);
      foreach (banks[i])
        reads[i] = send(i, OP_READ, addr_of(banks[i], 4, 1));
      on_time = 0;
      one_late = 0;
      foreach (reads[i]) begin
        wait_done(reads[i]);
        if (reads[i].latency() == awake_latency + 3 + wake_time + 1)
          on_time++;
        else if (reads[i].latency() == awake_latency + 3 + wake_time + 2)
          one_late++;
      end
      if (on_time != 2 || one_late != 2)
        fail($sformatf("banks %0d %0d %0d %0d waking at once took %0d %0d %0d %0d cycles, want two %0d and two %0d",
                       banks[0], banks[1], banks[2], banks[3], reads[0].latency(), reads[1].latency(),
                       reads[2].latency(), reads[3].latency(), awake_latency + 3 + wake_time + 1,
                       awake_latency + 3 + wake_time + 2));
    end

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

    // A wake is counted by its class at the grant, so a READ that joins a
    // hint wake well after the grant leaves it a hint wake.
    configure(1, 4, 2, 60);
    wait_asleep(6, 8'hff);
    wake_counters(demand, hint_count);
    first = send(0, OP_HINT, addr_of(6, 2, 1));
    wait_done(first);
    cycles(16);
    second = send(1, OP_READ, addr_of(6, 2, 1));
    wait_done(second);
    cycles(80);
    counters_moved(demand, hint_count, 0, 1, 1, "a READ that joined a granted hint wake");

    // One demand wake per demand READ to a sleeping subarray, in every bank
    // and in an order that wraps the scheduler's round robin. WAKE_TIME 5
    // shows that each bank takes its own copy of the configuration.
    configure(1, 4, 2, 5);
    foreach (bank_order[i]) begin
      int bank;
      bank = bank_order[i];
      wait_asleep(bank, 8'hff);
      wake_counters(demand, hint_count);
      read(bank % PORTS, addr_of(bank, 4, 2), txn);
      if (txn.latency() != awake_latency + 3 + 5 + 1)
        fail($sformatf("%s to a sleeping subarray took %0d cycles, want %0d", txn.describe(), txn.latency(),
                       awake_latency + 3 + 5 + 1));
      cycles(40);
      counters_moved(demand, hint_count, 1, 0, 0, $sformatf("a READ to a sleeping subarray of bank %0d", bank));
    end
    configure(1, 4, 2, wake_time);
    every_subarray();

    // a READ hit moved one cycle at a time across the point where its
    // subarray falls asleep
    begin
      int outcomes[2];
      outcomes = '{0, 0};
      configure(1, 8, 2, wake_time);
      for (int gap = 0; gap <= 30; gap++) begin
        read(2, addr_of(7, 5, 1), txn);
        cycles(gap);
        read(2, addr_of(7, 5, 1), txn);
        if (txn.latency() == awake_latency)
          outcomes[0]++;
        else if (txn.latency() == awake_latency + 3 + wake_time + 1)
          outcomes[1]++;
        else
          fail($sformatf("a READ %0d cycles after the last access took %0d cycles, want %0d awake or %0d asleep",
                         gap, txn.latency(), awake_latency, awake_latency + 3 + wake_time + 1));
      end
      $display("READs around the sleep point: %0d awake, %0d asleep", outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("bench: the READs did not cross the point where the subarray falls asleep");
    end

    // a HINT to a line being filled does not wait, nor does a READ behind it
    configure(0, 1024, 8, 8);
    memory.line_latency[line_of(addr_of(1, 20, 1))] = 300;
    first = send(0, OP_READ, addr_of(1, 20, 1));
    while (!first.fetch_seen)
      cycles(1);
    void'(send(1, OP_HINT, addr_of(1, 20, 1)));
    second = send(1, OP_READ, addr_of(1, 1, 1));
    wait_done(second);
    if (first.done)
      fail($sformatf("%s behind a HINT to a line being filled waited for the fill", second.describe()));
    wait_done(first);
  endtask
endclass
