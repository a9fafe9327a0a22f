// Two misses into a full set of M lines while their fills and write-backs are pending
class l2_test_pending_victims extends l2_test_miss;
  localparam int BANK = 0;
  localparam int FIRST_SET = 24;

  int victims[4] = '{2, 7, 4, 1};

  // eight M lines in way order, then READ hits that lead the tree to the victim
  task dirty_set(int set, int victim);
    l2_core_txn txn;
    int touches[$];
    for (int way = 0; way < WAYS; way++) begin
      write(way % PORTS, addr_of(BANK, set, way + 1), random_line(), txn);
      touches.push_back(way);
    end
    for (int step = 0; step < WAYS; step++) begin
      read(step % PORTS, addr_of(BANK, set, (victim ^ step) + 1), txn);
      touches.push_back(victim ^ step);
    end
    if (tree_victim(touches) != victim)
      fail($sformatf("bench: the touch order of set %0d leads the tree to way %0d, not %0d", set,
                     tree_victim(touches), victim));
  endtask

  // The first miss takes the tree's way. The second finds that way reserved
  // by the open fill and takes its pair, so each miss names a way of its own
  // and writes back the line that was there.
  task pending_pair(int set, int victim);
    l2_core_txn misses[2];
    logic [31:0] status;
    logic [31:0] demand;
    logic [31:0] hint_count;
    logic [31:0] demand_after;
    logic [31:0] hint_after;
    logic [7:0] named;
    logic [39:0] expected[$];
    logic [39:0] evicted[$];
    int seen;

    named = 8'(1 << victim) | 8'(1 << (victim ^ 1));
    expected.push_back(addr_of(BANK, set, victim + 1));
    expected.push_back(addr_of(BANK, set, (victim ^ 1) + 1));
    wait_asleep(BANK, 8'hff);
    wake_counters(demand, hint_count);
    seen = memory.writebacks_seen.size();

    // Slow acknowledges keep the eviction buffers taken while the fills are held.
    memory.hold_fills = 1;
    memory.writeback_latency_min = 400;
    memory.writeback_latency_max = 400;
    misses[0] = send(0, OP_READ, addr_of(BANK, set, WAYS + 1));
    misses[1] = send(1, OP_WRITE, addr_of(BANK, set, WAYS + 2), random_line());

    // A line buffer keeps the way that it names awake: the victim until its
    // read is done, then the fill's target (Sleep and wake, Decay).
    cycles(100);
    for (int n = 0; n < 2; n++) begin
      bank_status(BANK, status);
      if (status[23:0] != {16'h0000, ~named})
        fail($sformatf("set %0d, victims %02h pending: bank %0d shows status %08h, want %08h", set, named, BANK,
                       status, {16'h0000, ~named}));
    end
    if (misses[0].done || misses[1].done)
      fail($sformatf("set %0d: a miss was answered while its fill was held", set));

    memory.hold_fills = 0;
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
    wait_quiet();

    for (int i = seen; i < memory.writebacks_seen.size(); i++) begin
      if (memory.writebacks_seen[i].addr[SET_LSB +: SET_W] == set
          && memory.writebacks_seen[i].addr[BANK_LSB +: BANK_W] == BANK)
        evicted.push_back(memory.writebacks_seen[i].addr);
    end
    evicted.sort();
    expected.sort();
    if (evicted != expected)
      fail($sformatf("set %0d: two misses wrote back %p, want the lines of ways %0d and %0d, %p", set, evicted,
                     victim, victim ^ 1, expected));

    // one demand wake for each victim read, none for the fills into named ways
    wake_counters(demand_after, hint_after);
    if (demand_after - demand != 2 || hint_after != hint_count)
      fail($sformatf("set %0d: WAKE_DEMAND grew by %0d and WAKE_HINT by %0d, want 2 and 0", set,
                     demand_after - demand, hint_after - hint_count));

    read_set(BANK, set);
    void'(send(2, OP_READ, addr_of(BANK, set, WAYS + 2)));
    wait_quiet();
  endtask

  task body();
    memory.latency_min = 4;
    memory.latency_max = 12;
    foreach (victims[i])
      dirty_set(FIRST_SET + i, victims[i]);

    // idle subarrays sleep 64 to 96 cycles after their last access
    configure(1, 32, 2, 8);
    foreach (victims[i])
      pending_pair(FIRST_SET + i, victims[i]);
    configure(0, 1024, 8, 8);
  endtask
endclass
