// The hold queue, one fetch a line, port order, and requests to one line close together
class l2_test_hold extends l2_env;
  // Two READs of one missing line, the second sent some cycles after the
  // first from the same or another port, give exactly one READ_SHARED
  // whether the second arrives before, during or after the install.
  task two_reads(logic [39:0] addr, int second_port, int delay);
    l2_core_txn first;
    l2_core_txn second;
    first = send(0, OP_READ, addr);
    wait_accepted(first);
    cycles(delay);
    second = send(second_port, OP_READ, addr);
    wait_done(first);
    wait_done(second);
    if (fills_of(line_of(addr)) != 1)
      fail($sformatf("two READs of %010h, %0d cycles apart from ports 0 and %0d, sent %0d memory reads",
                     addr, delay, second_port, fills_of(line_of(addr))));
  endtask

  // Four requests to one missing line from two ports fill both input
  // entries and the hold queue, and a snoop of the line comes before the
  // fill, which the memory side holds until the snoop is answered. The
  // scoreboard checks the order of each port.
  task full_queue_and_snoop(logic [39:0] addr, logic [1:0] snoop_op);
    l2_core_txn requests[4];
    l2_snoop_txn snoop_txn;
    memory.line_latency[line_of(addr)] = 30;
    for (int n = 0; n < 4; n++)
      requests[n] = send(n % 2, (n < 2) ? OP_WRITE : OP_READ, addr, random_line());
    while (!requests[0].fetch_seen && !requests[1].fetch_seen)
      cycles(1);
    snoop_txn = send_snoop(snoop_op, addr, 1);
    foreach (requests[n])
      wait_done(requests[n]);
    while (!snoop_txn.done)
      cycles(1);
    memory.line_latency.delete(line_of(addr));
  endtask

  // bring a line into a state: M by a WRITE, E or S by a READ, I untouched
  task make_state(logic [39:0] addr, logic [1:0] state);
    l2_core_txn txn;
    case (state)
      MESI_M: write(3, addr, random_line(), txn);
      MESI_E: preload(3, addr, 1);
      MESI_S: preload(3, addr, 0);
      default: ;
    endcase
  endtask

  // The line must be held exactly once, in M with the written data: a
  // SNP_INVALID takes that line, and a READ after it fetches again.
  task expect_single_copy(logic [39:0] addr, bit dirty, string what);
    l2_snoop_txn snoop_txn;
    l2_core_txn txn;
    line_data_t value;
    int fills;
    value = coherent(addr);
    snoop(SNP_INVALID, addr, 0, snoop_txn);
    if (!snoop_txn.hit || snoop_txn.dirty != dirty || (dirty && snoop_txn.data !== value))
      fail($sformatf("%s: %s answered hit %0d dirty %0d, want hit 1 dirty %0d%s", what, snoop_txn.describe(),
                     snoop_txn.hit, snoop_txn.dirty, dirty, dirty ? " with the written line" : ""));
    fills = fills_of(line_of(addr));
    expect_read(2, addr, value, what, txn);
    if (fills_of(line_of(addr)) != fills + 1)
      fail($sformatf("%s: %s after a SNP_INVALID hit a second copy of the line", what, txn.describe()));
  endtask

  // A WRITE hit to a line in E or M, and a SNP_INVALID of the line sent
  // some cycles after the WRITE's first beat. If the snoop reaches the bank
  // first, it takes the old line and the WRITE must gain the line again with
  // READ_UNIQUE. If the WRITE is first, the snoop must see M and take the
  // written line, also in the cycle right after the WRITE.
  task write_then_snoop(logic [39:0] addr, logic [1:0] state, int delay, ref int outcomes[2]);
    l2_core_txn write_txn;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    line_data_t previous;
    line_data_t written;
    string where;
    make_state(addr, state);
    previous = coherent(addr);
    written = random_line();
    write_txn = send(0, OP_WRITE, addr, written);
    wait_accepted(write_txn);
    cycles(delay);
    snoop_txn = send_snoop(SNP_INVALID, addr);
    wait_done(write_txn);
    while (!snoop_txn.done)
      cycles(1);
    where = $sformatf("%s of a line in %s, %0d cycles after the first beat of %s", snoop_txn.describe(),
                      l2_model::state_name(state), delay, write_txn.describe());
    if (!snoop_txn.hit)
      fail($sformatf("%s missed", where));
    else if (snoop_txn.dirty && snoop_txn.data === written) begin
      outcomes[1]++;
      if (write_txn.fetch_seen)
        fail($sformatf("%s took the written line, yet the WRITE sent READ_UNIQUE", where));
    end
    else begin
      outcomes[0]++;
      if (snoop_txn.dirty && (state != MESI_M || snoop_txn.data !== previous))
        fail($sformatf("%s answered dirty with neither the old nor the written line", where));
      if (!snoop_txn.dirty && state == MESI_M)
        fail($sformatf("%s answered clean", where));
      if (!write_txn.fetch_seen)
        fail($sformatf("%s answered dirty %0d from the line before the WRITE, yet the WRITE kept the line without READ_UNIQUE (two owners)",
                       where, snoop_txn.dirty));
    end
    expect_read(1, addr, written, $sformatf("READ after the WRITE beside %s", snoop_txn.describe()), txn);
  endtask

  // Two READ misses to one line, the second sent 'delay' cycles after the
  // first. Exactly one READ_SHARED goes out, both READs return the line,
  // and it is held once.
  task two_read_misses(logic [39:0] addr, int first_port, int second_port, int delay);
    l2_core_txn first;
    l2_core_txn second;
    int fills;
    fills = fills_of(line_of(addr));
    first = send(first_port, OP_READ, addr);
    if (delay > 0)
      cycles(delay);
    second = send(second_port, OP_READ, addr);
    wait_done(first);
    wait_done(second);
    if (fills_of(line_of(addr)) != fills + 1)
      fail($sformatf("two READ misses of %010h, from ports %0d and %0d %0d cycles apart, sent %0d memory reads",
                     addr, first_port, second_port, delay, fills_of(line_of(addr)) - fills));
    expect_single_copy(addr, 0, $sformatf("line of two READ misses from ports %0d and %0d, %0d cycles apart",
                                          first_port, second_port, delay));
  endtask

  // A WRITE and then a READ of one line, the READ sent 'delay' cycles after
  // the WRITE's first beat. From one port the READ must return the written
  // line. From two ports it may return either line, by the order at the bank.
  task write_then_read(logic [39:0] addr, logic [1:0] state, int write_port, int read_port, int delay,
                       ref int newer);
    l2_core_txn write_txn;
    l2_core_txn read_txn;
    line_data_t written;
    make_state(addr, state);
    written = random_line();
    write_txn = send(write_port, OP_WRITE, addr, written);
    if (delay > 0)
      cycles(delay);
    read_txn = send(read_port, OP_READ, addr);
    wait_done(write_txn);
    wait_done(read_txn);
    if (read_txn.read_data === written)
      newer++;
    else if (write_port == read_port)
      fail($sformatf("%s behind the WRITE of its own port to a line in %s returned the old line",
                     read_txn.describe(), l2_model::state_name(state)));
    expect_single_copy(addr, 1, $sformatf("line of a WRITE in %s and a READ %0d cycles later, ports %0d and %0d",
                                          l2_model::state_name(state), delay, write_port, read_port));
  endtask

  task body();
    l2_core_txn txn;
    l2_core_txn misses[$];
    l2_core_txn write_txn;
    l2_core_txn read_txn;
    l2_snoop_txn snoops[3];
    line_data_t written;
    line_data_t dirty_line;
    int open_fills;
    bit all_done;
    int outcomes[2];
    int newer;
    int cases;
    int tag;

    deadline(19000, "test=hold");
    memory.latency_min = 6;
    memory.latency_max = 12;

    // R2: lines for snoop hits, then twelve misses to bank 3 with fills held
    preload(0, addr_of(3, 60, 1), 1);
    dirty_line = random_line();
    write(1, addr_of(3, 61, 1), dirty_line, txn);
    memory.hold_fills = 1;
    for (int n = 0; n < 12; n++)
      misses.push_back(send(n % PORTS, (n % 3 == 2) ? OP_WRITE : OP_READ, addr_of(3, n, 5), random_line()));
    cycles(100);
    open_fills = 0;
    foreach (scoreboard.open_fills[line]) begin
      if (line[BANK_W-1:0] == 3)
        open_fills++;
    end
    $display("bank 3 with fills held: %0d fills open, %0d requests open", open_fills,
             scoreboard.open_core.size());

    // snoops are answered while the queue is full and fills are held
    snoops[0] = send_snoop(SNP_SHARED, addr_of(3, 60, 1));
    snoops[1] = send_snoop(SNP_INVALID, addr_of(3, 61, 1));
    snoops[2] = send_snoop(SNP_INVALID, addr_of(3, 0, 5));
    cycles(200);
    foreach (snoops[i]) begin
      if (!snoops[i].done)
        fail($sformatf("%s waited behind the full hold queue", snoops[i].describe()));
    end
    if (!snoops[0].hit || snoops[0].dirty)
      fail("a snoop of an E line in a bank with a full hold queue did not hit clean");
    if (!snoops[1].hit || !snoops[1].dirty || snoops[1].data !== dirty_line)
      fail("a snoop of an M line in a bank with a full hold queue did not return it");
    if (snoops[2].hit)
      fail("a snoop of a line whose fill is held answered hit");

    // release the fills slowly while snoops keep coming
    memory.hold_fills = 0;
    memory.latency_min = 20;
    memory.latency_max = 40;
    all_done = 0;
    while (!all_done) begin
      void'(send_snoop(SNP_SHARED, addr_of(3, 60, 1)));
      cycles(20);
      all_done = 1;
      foreach (misses[i])
        all_done = all_done && misses[i].done;
    end
    wait_quiet();
    for (int n = 0; n < 12; n++)
      void'(send(n % PORTS, OP_READ, addr_of(3, n, 5)));
    wait_quiet();

    // R7: WRITE then READ of an S line from one port
    memory.latency_min = 6;
    memory.latency_max = 12;
    preload(2, addr_of(6, 62, 1), 0);
    memory.line_latency[line_of(addr_of(6, 62, 1))] = 40;
    written = random_line();
    write_txn = send(0, OP_WRITE, addr_of(6, 62, 1), written);
    read_txn = send(0, OP_READ, addr_of(6, 62, 1));
    wait_done(read_txn);
    if (read_txn.read_data !== written)
      fail("a READ behind a held WRITE of one port returned old data");
    if (!write_txn.done || read_txn.first_cycle <= write_txn.first_cycle)
      fail("a READ was answered before the earlier WRITE of its port to the same line");

    // R7: the same from two ports, the READ sent once the WRITE is held
    preload(3, addr_of(7, 63, 1), 0);
    memory.line_latency[line_of(addr_of(7, 63, 1))] = 40;
    written = random_line();
    write_txn = send(1, OP_WRITE, addr_of(7, 63, 1), written);
    while (!write_txn.fetch_seen)
      cycles(1);
    read_txn = send(2, OP_READ, addr_of(7, 63, 1));
    wait_done(read_txn);
    if (read_txn.read_data !== written)
      fail("a READ from another port behind a held WRITE returned old data");
    wait_quiet();

    // one READ_SHARED for two READs of a line, around its install
    memory.latency_min = 12;
    memory.latency_max = 12;
    for (int delay = 0; delay <= 24; delay++)
      two_reads(addr_of(delay % BANKS, 40 + delay / BANKS, 9), (delay % 3 == 0) ? 0 : delay % PORTS, delay);
    for (int delay = 0; delay <= 3; delay++)
      two_reads(addr_of(delay, 44, 9), 1, delay);

    // a full hold queue and a snoop before the fill
    full_queue_and_snoop(addr_of(2, 45, 9), SNP_SHARED);
    full_queue_and_snoop(addr_of(5, 45, 9), SNP_INVALID);
    wait_quiet();

    // Each bank's request crossbar takes the ports in round-robin order, so
    // a READ from one port waits for at most one request of each other port
    // while they stream READ hits to the same bank.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 1; tag <= PORTS; tag++)
        void'(send(tag - 1, OP_READ, addr_of(bank, 46, tag)));
    end
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      int port;
      port = bank % PORTS;
      for (int n = 0; n < 30; n++) begin
        for (int other = 0; other < PORTS; other++) begin
          if (other != port)
            void'(send(other, OP_READ, addr_of(bank, 46, other + 1)));
        end
      end
      cycles(30);
      read(port, addr_of(bank, 46, port + 1), txn);
      if (txn.latency() > 40)
        fail($sformatf("%s took %0d cycles beside three ports streaming to its bank", txn.describe(),
                       txn.latency()));
      wait_quiet();
    end

    memory.latency_min = 12;
    memory.latency_max = 12;

    // WRITE hit and SNP_INVALID, swept across the cycle in which the bank
    // takes the WRITE
    foreach (outcomes[n])
      outcomes[n] = 0;
    for (int delay = 0; delay <= 10; delay++) begin
      write_then_snoop(addr_of(delay % BANKS, 20, 1 + delay / BANKS), MESI_E, delay, outcomes);
      write_then_snoop(addr_of(delay % BANKS, 21, 1 + delay / BANKS), MESI_M, delay, outcomes);
    end
    $display("SNP_INVALID beside a WRITE hit: %0d went first, %0d took the written line", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("bench: the snoops did not cross the cycle in which the bank takes the WRITE");

    // two READ misses to one line, one port twice or two ports, with gaps
    // between the fill's beats in every other case
    tag = 1;
    for (int delay = 0; delay <= 3; delay++) begin
      for (int pair = 0; pair < 3; pair++) begin
        memory.beat_gap_percent = (tag % 2) ? 50 : 0;
        case (pair)
          0: two_read_misses(addr_of(tag % BANKS, 22, tag), 0, 0, delay);
          1: two_read_misses(addr_of(tag % BANKS, 22, tag), 0, 1, delay);
          default: two_read_misses(addr_of(tag % BANKS, 22, tag), 3, 2, delay);
        endcase
        tag++;
      end
    end
    memory.beat_gap_percent = 0;

    // WRITE then READ of one line, from one port and from two
    newer = 0;
    cases = 0;
    for (int state = 0; state < 4; state++) begin
      write_then_read(addr_of(state, 24, 1), state[1:0], 1, 1, 0, newer);
      cases++;
      for (int delay = 0; delay <= 5; delay++) begin
        write_then_read(addr_of(4 + state, 24, 1 + delay), state[1:0], 0, 2, delay, newer);
        cases++;
      end
    end
    $display("WRITE then READ of one line: %0d of %0d READs returned the written line", newer, cases);
    wait_quiet();
  endtask
endclass
