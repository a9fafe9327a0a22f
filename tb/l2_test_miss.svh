// Misses, victims asleep or decaying, fill errors, and a memory side that waits for snoops
class l2_test_miss extends l2_env;
  int snooped_banks[4] = '{1, 2, 5, 6};
  bit snooping;

  // fill one set with eight lines, clean (READ) or dirty (WRITE)
  task fill_set(int bank, int set, bit dirty);
    for (int tag = 1; tag <= WAYS; tag++) begin
      if (dirty)
        void'(send(tag % PORTS, OP_WRITE, addr_of(bank, set, tag), random_line()));
      else
        void'(send(tag % PORTS, OP_READ, addr_of(bank, set, tag)));
    end
    wait_quiet();
  endtask

  // every line of the set, the ninth included, reads its coherent value
  task read_set(int bank, int set);
    for (int tag = 1; tag <= WAYS + 1; tag++)
      void'(send(tag % PORTS, OP_READ, addr_of(bank, set, tag)));
    wait_quiet();
  endtask

  task check_demand(logic [31:0] start_count, int least, string what);
    logic [31:0] demand;
    logic [31:0] hint_count;
    wake_counters(demand, hint_count);
    if (demand < start_count + least)
      fail($sformatf("%s: WAKE_DEMAND grew by %0d, want at least %0d", what, demand - start_count, least));
  endtask

  // Short bursts of snoops to the banks under test. Each burst is answered
  // before the next, and the memory side takes requests only in the gaps.
  task snoop_bursts();
    l2_snoop_txn burst[$];
    while (snooping) begin
      burst.delete();
      for (int n = 0; n < 3; n++) begin
        int bank;
        int tag;
        bank = snooped_banks[$urandom_range(3)];
        tag = $urandom_range(WAYS + 6, 1);
        if ($urandom_range(1) == 0)
          burst.push_back(send_snoop(2'($urandom), addr_of(bank, 37, 1 + tag % 4), 1'($urandom)));
        else
          burst.push_back(send_snoop(2'($urandom), addr_of(bank, 36 + 3 * (tag % 2), tag), 1'($urandom)));
      end
      foreach (burst[n]) begin
        while (!burst[n].done)
          cycles(1);
      end
      cycles($urandom_range(8, 2));
    end
  endtask

  // Tree pseudo-LRU over eight ways. A touch points every node on the way's
  // path at the other half, and the victim walk follows the nodes.
  function int tree_victim(int touches[$]);
    bit tree[7];
    int node;
    int way;
    foreach (touches[i]) begin
      node = 0;
      for (int level = 2; level >= 0; level--) begin
        tree[node] = !touches[i][level];
        node = 2 * node + 1 + touches[i][level];
      end
    end
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
      way = 2 * way + tree[node];
      node = 2 * node + 1 + tree[node];
    end
    return way;
  endfunction

  function int writebacks_of_set(int bank, int set, int from, output logic [39:0] last_addr);
    int count;
    count = 0;
    last_addr = '0;
    for (int i = from; i < memory.writebacks_seen.size(); i++) begin
      if (memory.writebacks_seen[i].addr[SET_LSB +: SET_W] == set
          && memory.writebacks_seen[i].addr[BANK_LSB +: BANK_W] == bank) begin
        count++;
        last_addr = memory.writebacks_seen[i].addr;
      end
    end
    return count;
  endfunction

  // Eight WRITE misses fill an empty set in way order, READ hits then touch
  // the ways in the order victim ^ 0 to victim ^ 7, and a ninth line must
  // evict the chosen way's line with a WRITE_BACK. In that order each node's
  // last touch is on the side away from the victim, so every node of the
  // tree is checked in both directions over the eight victims.
  task victim_order(int bank, int set, int victim, int port);
    l2_core_txn txn;
    int touches[$];
    int seen;
    int found;
    logic [39:0] evicted;
    seen = memory.writebacks_seen.size();
    for (int way = 0; way < WAYS; way++) begin
      write(port, addr_of(bank, set, way + 1), random_line(), txn);
      touches.push_back(way);
    end
    for (int step = 0; step < WAYS; step++) begin
      read(port, addr_of(bank, set, (victim ^ step) + 1), txn);
      if (txn.fetch_seen)
        fail($sformatf("%s missed in a full set", txn.describe()));
      touches.push_back(victim ^ step);
    end
    if (tree_victim(touches) != victim)
      fail($sformatf("bench: the touch order of set %0d leads the tree to way %0d, not %0d", set,
                     tree_victim(touches), victim));
    read(port, addr_of(bank, set, WAYS + 1), txn);
    for (int n = 0; n < 300 && writebacks_of_set(bank, set, seen, evicted) == 0; n++)
      cycles(1);
    cycles(40);
    found = writebacks_of_set(bank, set, seen, evicted);
    if (found != 1)
      fail($sformatf("%s to a full set of M lines gave %0d WRITE_BACKs", txn.describe(), found));
    else if (evicted != addr_of(bank, set, victim + 1))
      fail($sformatf("%s evicted %010h, want the line of way %0d, %010h", txn.describe(), evicted, victim,
                     addr_of(bank, set, victim + 1)));
  endtask

  task body();
    l2_core_txn txn;
    l2_core_txn pair[2];
    logic [31:0] demand;
    logic [31:0] hint_count;
    int writebacks;
    int fills;
    line_data_t data;
    l2_core_txn misses[$];
    bit all_done;
    longint held_before;
    longint blocked_before;

    memory.latency_min = 4;
    memory.latency_max = 20;

    // operations and their memory requests
    preload(0, addr_of(7, 40, 1), 1);
    fills = scoreboard.fill_count;
    write(1, addr_of(7, 40, 1), random_line(), txn);
    if (scoreboard.fill_count != fills)
      fail("a WRITE to an E line sent a memory request");
    preload(0, addr_of(7, 41, 1), 0);
    fills = scoreboard.fill_count;
    write(2, addr_of(7, 41, 1), random_line(), txn);
    if (scoreboard.fill_count != fills + 1 || !txn.fetch_seen)
      fail("a WRITE to an S line did not gain ownership with READ_UNIQUE");
    fills = scoreboard.fill_count;
    write(3, addr_of(7, 42, 1), random_line(), txn);
    if (scoreboard.fill_count != fills + 1 || !txn.fetch_seen)
      fail("a WRITE miss did not send READ_UNIQUE");
    fills = scoreboard.fill_count;
    void'(send(0, OP_HINT, addr_of(7, 43, 1)));
    void'(send(1, OP_RESERVED, addr_of(7, 44, 1)));
    void'(send(2, OP_RESERVED, addr_of(7, 40, 1)));
    cycles(60);
    if (scoreboard.fill_count != fills)
      fail("a HINT or a reserved op to a missing line sent a memory request");
    expect_read(3, addr_of(7, 40, 1), coherent(addr_of(7, 40, 1)), "reserved op left the line alone", txn);

    // a WRITE with idle cycles between its beats
    data = random_line();
    core[1].beat_gap_cycles = 2;
    write(1, addr_of(7, 45, 1), data, txn);
    core[1].beat_gap_cycles = 0;
    expect_read(2, addr_of(7, 45, 1), data, "WRITE with idle cycles between beats", txn);

    // WRITEs from all four ports into one bank at once, hits and misses,
    // with idle cycles between beats, each read back by another port
    foreach (core[p])
      core[p].beat_gap_percent = 30;
    for (int round = 0; round < 6; round++) begin
      for (int tag = 1; tag <= 3; tag++) begin
        foreach (core[p])
          void'(send(p, OP_WRITE, addr_of(round % 2, 48 + round, tag + 3 * p), random_line()));
      end
      wait_quiet();
      for (int tag = 1; tag <= 3; tag++) begin
        foreach (core[p])
          void'(send((p + 1) % PORTS, OP_READ, addr_of(round % 2, 48 + round, tag + 3 * p)));
      end
      wait_quiet();
    end
    foreach (core[p])
      core[p].beat_gap_percent = 0;

    // WRITE misses of one port to one bank, several waiting for their
    // READ_UNIQUE fills at once, beside READs of the same bank
    memory.latency_min = 20;
    memory.latency_max = 40;
    for (int round = 0; round < 8; round++) begin
      foreach (core[p]) begin
        for (int n = 0; n < 6; n++)
          void'(send(p, ($urandom_range(1) == 0) ? OP_WRITE : OP_READ,
                     addr_of(2, 52 + $urandom_range(3), 1 + $urandom_range(5)), random_line()));
      end
      wait_quiet();
    end
    memory.latency_min = 4;
    memory.latency_max = 20;

    // the cache does not compare ids
    pair[0] = make(0, OP_READ, addr_of(6, 44, 1));
    pair[1] = make(0, OP_READ, addr_of(5, 44, 1));
    pair[1].id = pair[0].id;
    pair[0].id_fixed = 1;
    pair[1].id_fixed = 1;
    core[0].push(pair[0]);
    core[0].push(pair[1]);
    wait_done(pair[0]);
    wait_done(pair[1]);

    // victims chosen by the pseudo-LRU tree, one set for each way
    begin
      int finished;
      finished = 0;
      for (int way = 0; way < WAYS; way++) begin
        fork
          automatic int victim = way;
          begin
            victim_order(0, 56 + victim, victim, victim % PORTS);
            finished++;
          end
        join_none
      end
      while (finished < WAYS)
        cycles(1);
      wait_quiet();
    end

    // R1: a clean victim in a sleeping subarray
    configure(1, 4, 2, 8);
    fill_set(1, 5, 0);
    wait_asleep(1, 8'hff);
    wake_counters(demand, hint_count);
    writebacks = scoreboard.writeback_count;
    read(0, addr_of(1, 5, WAYS + 1), txn);
    if (scoreboard.writeback_count != writebacks)
      fail("a clean victim was written back");
    wait_asleep(1, 8'hff);
    expect_read(1, addr_of(1, 5, WAYS + 1), memory_value(addr_of(1, 5, WAYS + 1)),
                "line filled into a sleeping victim", txn);
    check_demand(demand, 2, "fill into a sleeping victim and its next hit");
    read_set(1, 5);

    // R1: a dirty victim in a sleeping subarray
    fill_set(2, 9, 1);
    wait_asleep(2, 8'hff);
    wake_counters(demand, hint_count);
    writebacks = scoreboard.writeback_count;
    read(2, addr_of(2, 9, WAYS + 1), txn);
    wait_quiet();
    if (scoreboard.writeback_count != writebacks + 1)
      fail("a dirty victim was not written back exactly once");
    check_demand(demand, 1, "dirty victim in a sleeping subarray");
    wait_asleep(2, 8'hff);
    read_set(2, 9);

    // R1: victims whose decay expires while the fill is outstanding
    configure(1, 2, 1, 8);
    fill_set(4, 12, 1);
    fill_set(5, 13, 0);
    read_set(4, 12);
    memory.line_latency[line_of(addr_of(4, 12, WAYS + 2))] = 150;
    memory.line_latency[line_of(addr_of(5, 13, WAYS + 2))] = 150;
    void'(send(0, OP_READ, addr_of(4, 12, WAYS + 2)));
    void'(send(1, OP_READ, addr_of(5, 13, WAYS + 2)));
    wait_quiet();
    cycles(40);
    for (int tag = 1; tag <= WAYS + 2; tag++) begin
      void'(send(2, OP_READ, addr_of(4, 12, tag)));
      void'(send(3, OP_READ, addr_of(5, 13, tag)));
    end
    wait_quiet();

    // R1: eight banks fill at once, each evicting a dirty line of a sleeping set
    configure(1, 4, 2, 8);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 1; tag <= WAYS; tag++)
        void'(send(bank % PORTS, OP_WRITE, addr_of(bank, 20, tag), random_line()));
    end
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++)
      wait_asleep(bank, 8'hff);
    wake_counters(demand, hint_count);
    writebacks = scoreboard.writeback_count;
    memory.latency_min = 20;
    memory.latency_max = 20;
    for (int bank = 0; bank < BANKS; bank++)
      void'(send(bank % PORTS, OP_READ, addr_of(bank, 20, WAYS + 1)));
    wait_quiet();
    if (scoreboard.writeback_count != writebacks + BANKS)
      fail($sformatf("eight dirty victims gave %0d write-backs", scoreboard.writeback_count - writebacks));
    check_demand(demand, BANKS, "eight banks filling at once");
    for (int bank = 0; bank < BANKS; bank++)
      read_set(bank, 20);

    // a fill that ends with mem_rsp_err flags only the responses it serves
    memory.latency_min = 4;
    memory.latency_max = 20;
    memory.line_err[line_of(addr_of(6, 30, 1))] = 1;
    read(1, addr_of(6, 30, 1), txn);
    if (!txn.err)
      fail("the READ served from a fill with mem_rsp_err has no rsp_err");
    data = memory_value(addr_of(6, 30, 1));
    if (txn.read_data !== data)
      fail("the fill with mem_rsp_err was not installed as usual");
    read(2, addr_of(6, 30, 1), txn);
    if (txn.err)
      fail("a later hit to a line filled with mem_rsp_err carries rsp_err");
    configure(0, 1024, 8, 8);

    // Dirty victims while the memory side is a coherence point. It holds
    // mem_req_ready low while any snoop is unanswered, so the banks must
    // answer snoops without waiting for their own memory requests.
    deadline(6000, "the coherence-point phase of test=miss");
    max_age_cycles = 3000;
    memory.latency_min = 6;
    memory.latency_max = 20;

    // two sets of M lines a bank for dirty victims, and M lines to snoop
    foreach (snooped_banks[b]) begin
      for (int tag = 1; tag <= WAYS; tag++) begin
        void'(send(tag % PORTS, OP_WRITE, addr_of(snooped_banks[b], 36, tag), random_line()));
        void'(send((tag + 1) % PORTS, OP_WRITE, addr_of(snooped_banks[b], 39, tag), random_line()));
      end
      for (int tag = 1; tag <= 4; tag++)
        void'(send(tag % PORTS, OP_WRITE, addr_of(snooped_banks[b], 37, tag), random_line()));
    end
    wait_quiet();

    // Six misses a bank, most of them WRITEs, each with a dirty victim.
    // The memory side holds mem_req_ready low while a snoop is unanswered.
    held_before = memory.held_cycles;
    blocked_before = memory.blocked_cycles;
    memory.coherence_point = 1;
    snooping = 1;
    fork
      snoop_bursts();
    join_none
    for (int n = 0; n < 6; n++) begin
      foreach (snooped_banks[b])
        misses.push_back(send((b + n) % PORTS, (n % 3 == 2) ? OP_READ : OP_WRITE,
                              addr_of(snooped_banks[b], 36 + 3 * (n % 2), WAYS + 1 + n / 2), random_line()));
    end
    all_done = 0;
    while (!all_done) begin
      cycles(1);
      all_done = 1;
      foreach (misses[n])
        all_done = all_done && misses[n].done;
    end
    snooping = 0;
    wait_quiet();
    memory.coherence_point = 0;
    $display("mem_req_valid waited %0d cycles, %0d of them with a snoop unanswered",
             memory.held_cycles - held_before, memory.blocked_cycles - blocked_before);
    if (memory.blocked_cycles == blocked_before)
      fail("bench: no memory request waited while a snoop was unanswered");

    // every line read back
    foreach (snooped_banks[b]) begin
      for (int tag = 1; tag <= WAYS + 3; tag++) begin
        void'(send(tag % PORTS, OP_READ, addr_of(snooped_banks[b], 36, tag)));
        void'(send((tag + 1) % PORTS, OP_READ, addr_of(snooped_banks[b], 39, tag)));
      end
      for (int tag = 1; tag <= 4; tag++)
        void'(send(tag % PORTS, OP_READ, addr_of(snooped_banks[b], 37, tag)));
    end
    wait_quiet();
  endtask
endclass
