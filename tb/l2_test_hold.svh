// The hold queue, one fetch a line, WRITE then READ of an S line, and port order
class l2_test_hold extends l2_env;
  function int fills_of(line_t line);
    int count;
    count = 0;
    foreach (memory.fills_seen[i]) begin
      if (memory.fills_seen[i].line() == line)
        count++;
    end
    return count;
  endfunction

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
  endtask
endclass
