// Snoops against both fill buffers and a fresh eviction buffer in every bank
class l2_test_snoop_every_bank extends l2_env;
  localparam int TAG_BASE = 100;
  localparam int GAPS = 16;
  localparam int ANSWER_LIMIT = 300;
  localparam int FILL_SET = 40;

  // Every victim set of a bank sees the same WRITEs in the same order, so
  // the replacement state is alike in all of them. The victim learnt from
  // one set is then the victim of the others, and the snoop can be sent
  // before the bank has chosen it.
  int victim_tag[BANKS];

  task wait_snoop(l2_snoop_txn snoop_txn, string what);
    int waited;
    for (waited = 0; waited < ANSWER_LIMIT && !snoop_txn.done; waited++)
      cycles(1);
    if (!snoop_txn.done) begin
      fail($sformatf("%s: %s was not answered within %0d cycles", what, snoop_txn.describe(), ANSWER_LIMIT));
      memory.line_snoop_hold.delete(snoop_txn.line());
      while (!snoop_txn.done)
        cycles(1);
    end
  endtask

  // Two READ misses of one bank take both fill buffers. A snoop of each
  // line before its first beat answers from the tags, a miss. The memory
  // side then holds beats 1 to 3 of each fill until a second snoop, sent
  // after beat 0, is answered. That one must answer at once from the state
  // the fill will install, hit and clean in one beat.
  task both_fill_buffers(int bank);
    logic [39:0] addrs[2];
    l2_core_txn misses[2];
    l2_snoop_txn early[2];
    l2_mem_txn fills[2];
    bit snooped[2];
    string what;

    addrs[0] = addr_of(bank, FILL_SET, TAG_BASE);
    addrs[1] = addr_of(bank, FILL_SET + 1, TAG_BASE);
    foreach (addrs[n]) begin
      memory.line_latency[line_of(addrs[n])] = 40;
      memory.line_snoop_hold[line_of(addrs[n])] = 1;
      memory.line_excl[line_of(addrs[n])] = 1;
    end
    misses[0] = send(0, OP_READ, addrs[0]);
    misses[1] = send(1, OP_READ, addrs[1]);
    for (int n = 0; n < ANSWER_LIMIT && !(misses[0].fetch_seen && misses[1].fetch_seen); n++)
      cycles(1);
    if (!(misses[0].fetch_seen && misses[1].fetch_seen)) begin
      fail($sformatf("bench: the two misses of bank %0d did not both send a read", bank));
      wait_quiet();
      return;
    end
    foreach (addrs[n])
      fills[n] = scoreboard.open_fills[line_of(addrs[n])];
    if (fills[0].id[1:0] == fills[1].id[1:0])
      fail($sformatf("bench: %s and %s share a fill buffer", fills[0].describe(), fills[1].describe()));

    // before beat 0
    foreach (addrs[n])
      early[n] = send_snoop(SNP_SHARED, addrs[n]);
    foreach (addrs[n]) begin
      what = $sformatf("%s in fill buffer %0d with no beat yet", fills[n].describe(), fills[n].id[1:0]);
      wait_snoop(early[n], what);
      if (fills[n].started && fills[n].first_time < early[n].first_time)
        fail($sformatf("bench: %s: the first beat came before the answer of %s", what, early[n].describe()));
      if (early[n].hit || early[n].dirty)
        fail($sformatf("%s: %s answered hit %0d dirty %0d, want a miss from the tags", what, early[n].describe(),
                       early[n].hit, early[n].dirty));
    end

    // after beat 0, in the order in which the fills start
    snooped = '{0, 0};
    for (int count = 0; count < 2; count++) begin
      l2_snoop_txn snoop_txn;
      logic [1:0] op;
      int n;
      n = -1;
      while (n < 0) begin
        foreach (fills[k]) begin
          if (!snooped[k] && fills[k].started)
            n = k;
        end
        if (n < 0)
          cycles(1);
      end
      snooped[n] = 1;
      memory.line_excl.delete(line_of(addrs[n]));
      memory.line_latency.delete(line_of(addrs[n]));
      op = ((bank + int'(fills[n].id[0])) % 2 == 0) ? SNP_SHARED : SNP_INVALID;
      what = $sformatf("%s in fill buffer %0d after beat 0", fills[n].describe(), fills[n].id[1:0]);
      snoop_txn = send_snoop(op, addrs[n], op != SNP_SHARED);
      wait_snoop(snoop_txn, what);
      if (fills[n].beats_out != 1)
        fail($sformatf("bench: %s: %0d beats were sent before %s was answered", what, fills[n].beats_out,
                       snoop_txn.describe()));
      if (!snoop_txn.hit || snoop_txn.dirty || snoop_txn.beats != 1)
        fail($sformatf("%s: %s answered hit %0d dirty %0d in %0d beats, want hit 1 dirty 0 in one", what,
                       snoop_txn.describe(), snoop_txn.hit, snoop_txn.dirty, snoop_txn.beats));
    end

    foreach (misses[n])
      wait_done(misses[n]);
    wait_quiet();
  endtask

  // eight M lines in every victim set of every bank, one tag at a time
  task dirty_sets();
    for (int tag = 1; tag <= WAYS; tag++) begin
      int port;
      port = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 0; set <= GAPS; set++) begin
          void'(send(port, OP_WRITE, addr_of(bank, set, TAG_BASE + tag), random_line()));
          port = (port + 1) % PORTS;
        end
      end
      wait_quiet();
    end
  endtask

  // the victim of a READ miss in the spare set of each bank
  task learn_victims();
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_core_txn miss;
      int seen;
      victim_tag[bank] = -1;
      seen = memory.writebacks_seen.size();
      read(0, addr_of(bank, GAPS, TAG_BASE + WAYS + 1), miss);
      wait_quiet();
      for (int n = seen; n < memory.writebacks_seen.size(); n++) begin
        if (memory.writebacks_seen[n].addr[BANK_LSB +: BANK_W] == bank)
          victim_tag[bank] = int'(memory.writebacks_seen[n].addr[TAG_LSB +: TAG_W]);
      end
      if (victim_tag[bank] < 0)
        fail($sformatf("bench: the READ miss in the full set of bank %0d wrote no victim back", bank));
    end
  endtask

  // A READ miss evicts a dirty line, and a snoop of that line follows the
  // miss by a chosen number of cycles. Met in the eviction buffer, the snoop
  // waits for the victim read and answers hit and dirty with the four beats
  // of the line. Met in the tags before the miss, it takes the M line with
  // the same answer. Either way it must not miss or answer clean.
  task snoop_behind_eviction(int bank, int gap, output bit buffered);
    l2_core_txn miss;
    l2_snoop_txn snoop_txn;
    logic [39:0] victim;
    line_data_t line_value;
    logic [1:0] op;
    int seen;
    string what;

    victim = addr_of(bank, gap, victim_tag[bank]);
    line_value = coherent(victim);
    op = gap % 2 == 0 ? SNP_INVALID : SNP_SHARED;
    what = $sformatf("%s of dirty victim %010h sent %0d cycles after the miss", op == SNP_SHARED ? "SNP_SHARED" :
                     "SNP_INVALID", victim, gap);
    seen = memory.writebacks_seen.size();

    miss = send(gap % PORTS, OP_READ, addr_of(bank, gap, TAG_BASE + WAYS + 1));
    cycles(gap);
    snoop_txn = send_snoop(op, victim);
    wait_done(miss);
    wait_snoop(snoop_txn, what);
    wait_quiet();

    // a WRITE_BACK of the line shows that the snoop came after the victim
    // left the tags
    buffered = 0;
    for (int n = seen; n < memory.writebacks_seen.size(); n++) begin
      if (memory.writebacks_seen[n].line() == line_of(victim)) begin
        buffered = 1;
        if (memory.writebacks_seen[n].done_time <= snoop_txn.first_time)
          fail($sformatf("bench: %s: %s was acknowledged before the answer", what,
                         memory.writebacks_seen[n].describe()));
      end
    end
    if (!snoop_txn.hit || !snoop_txn.dirty || snoop_txn.beats != BEATS)
      fail($sformatf("%s: %s answered hit %0d dirty %0d in %0d beats, want hit 1 dirty 1 in %0d", what,
                     snoop_txn.describe(), snoop_txn.hit, snoop_txn.dirty, snoop_txn.beats, BEATS));
    else if (snoop_txn.data !== line_value)
      fail($sformatf("%s: %s returned other data than the victim line", what, snoop_txn.describe()));
  endtask

  task body();
    deadline(30000, "test=snoop_every_bank");
    memory.latency_min = 6;
    memory.latency_max = 6;
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;

    // both fill buffers, before and after beat 0
    for (int bank = 0; bank < BANKS; bank++)
      both_fill_buffers(bank);

    // Dirty victims snooped 0 to 15 cycles after the miss. The acknowledge
    // is held back so that every snoop finds the line still in the bank.
    dirty_sets();
    learn_victims();
    memory.writeback_latency_min = 40;
    memory.writeback_latency_max = 40;
    for (int bank = 0; bank < BANKS; bank++) begin
      int buffered_count;
      buffered_count = 0;
      if (victim_tag[bank] < 0)
        continue;
      for (int gap = 0; gap < GAPS; gap++) begin
        bit buffered;
        snoop_behind_eviction(bank, gap, buffered);
        buffered_count += buffered;
      end
      $display("bank %0d: %0d of %0d snoops of a dirty victim came after it left the tags", bank,
               buffered_count, GAPS);
      if (buffered_count == 0)
        fail($sformatf("bench: no snoop of bank %0d came after its victim left the tags", bank));
    end
    memory.writeback_latency_min = 4;
    memory.writeback_latency_max = 4;
  endtask
endclass
