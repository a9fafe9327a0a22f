// A full hold queue, and WRITE then READ of an S line
class l2_test_hold extends l2_env;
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
  endtask
endclass
