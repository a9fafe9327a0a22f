// Tag parity errors injected under M lines and found by READs, WRITEs, snoops and a HINT
class l2_test_parity extends l2_env;
  logic [15:0] parity_count[BANKS];

  // arm one bank and wait until the transfer that carries the bit is acknowledged
  task arm(int bank);
    logic [31:0] value;
    apb_write(REG_PARITY_INJECT, 32'(1) << bank);
    apb_read(REG_PARITY_INJECT, value);
    if (value != 32'(1) << bank)
      fail($sformatf("PARITY_INJECT reads %08h just after arming bank %0d", value, bank));
    wait_injected();
  endtask

  // An E line is made M by a WRITE. That tag write is the bank's first after
  // arming, so it stores the inverted parity.
  task corrupt_m_line(int bank, logic [39:0] addr);
    l2_core_txn txn;
    preload(0, addr, 1);
    arm(bank);
    write(1, addr, random_line(), txn);
    scoreboard.lose_line(line_of(addr));
  endtask

  task expect_count(int bank, int count);
    apb_expect(REG_BANK_PARITY + 12'(8 * bank), count, $sformatf("BANK_PARITY of bank %0d", bank));
  endtask

  task body();
    l2_core_txn txn;
    l2_core_txn first;
    l2_snoop_txn snoop_txn;
    int writebacks;
    logic [31:0] value;
    real release_time;
    real write_done;

    memory.latency_min = 6;
    memory.latency_max = 12;
    scoreboard.parity_expected = 1;
    writebacks = scoreboard.writeback_count;

    // found by a READ, which returns memory's older copy with the error bit
    corrupt_m_line(0, addr_of(0, 10, 1));
    read(2, addr_of(0, 10, 1), txn);
    if (!txn.err || txn.read_data !== memory_value(addr_of(0, 10, 1)) || !txn.fetch_seen)
      fail("a READ of an M line with bad parity did not miss with rsp_err and memory's copy");
    expect_count(0, 1);
    read(3, addr_of(0, 10, 1), txn);
    if (txn.err)
      fail("the READ after the parity error still carries rsp_err");

    // found by a snoop, which misses with snp_rsp_err
    corrupt_m_line(1, addr_of(1, 11, 1));
    snoop(SNP_SHARED, addr_of(1, 11, 1), 0, snoop_txn);
    if (!snoop_txn.err || snoop_txn.hit || snoop_txn.dirty)
      fail("a snoop of an M line with bad parity did not miss with snp_rsp_err");
    expect_count(1, 1);
    read(2, addr_of(1, 11, 1), txn);
    if (txn.err || !txn.fetch_seen)
      fail("the READ after a snoop found the parity error did not miss cleanly");

    // found by a READ of another line of the set
    preload(3, addr_of(2, 12, 2), 0);
    corrupt_m_line(2, addr_of(2, 12, 1));
    read(0, addr_of(2, 12, 2), txn);
    if (!txn.err || txn.read_data !== memory_value(addr_of(2, 12, 2)))
      fail("a READ of a set with a bad way did not carry rsp_err with its own line");
    expect_count(2, 1);
    read(1, addr_of(2, 12, 1), txn);
    if (txn.err || txn.read_data !== memory_value(addr_of(2, 12, 1)))
      fail("the lost M line did not come back from memory cleanly");

    // found by a HINT, seen only in the count
    corrupt_m_line(3, addr_of(3, 13, 1));
    void'(send(0, OP_HINT, addr_of(3, 13, 1)));
    cycles(40);
    expect_count(3, 1);
    read(1, addr_of(3, 13, 1), txn);
    if (txn.err || txn.read_data !== memory_value(addr_of(3, 13, 1)))
      fail("the READ after a HINT found the parity error did not miss cleanly");

    if (scoreboard.writeback_count != writebacks)
      fail("a way with a parity error was written back");
    for (int bank = 4; bank < BANKS; bank++)
      expect_count(bank, 0);

    // writing 0 leaves an armed bit
    preload(0, addr_of(4, 14, 1), 1);
    apb_write(REG_PARITY_INJECT, 32'(1) << 4);
    apb_write(REG_PARITY_INJECT, 0);
    wait_injected();
    write(1, addr_of(4, 14, 1), random_line(), txn);
    scoreboard.lose_line(line_of(addr_of(4, 14, 1)));
    read(2, addr_of(4, 14, 1), txn);
    if (!txn.err || txn.read_data !== memory_value(addr_of(4, 14, 1)))
      fail("a bank armed before a write of 0 to PARITY_INJECT stored no bad parity");
    expect_count(4, 1);

    // arming a second bank keeps the first armed, and each bit reads 1
    // until its own transfer is acknowledged
    preload(0, addr_of(5, 15, 1), 1);
    preload(0, addr_of(5, 15, 2), 0);
    preload(0, addr_of(6, 16, 1), 1);
    preload(0, addr_of(6, 16, 2), 0);
    apb_write(REG_PARITY_INJECT, 32'(1) << 5);
    apb_write(REG_PARITY_INJECT, 32'(1) << 6);
    apb_read(REG_PARITY_INJECT, value);
    if (value != 32'(1) << 6)
      fail($sformatf("PARITY_INJECT reads %08h just after arming bank 6 behind bank 5", value));
    wait_injected();
    write(1, addr_of(5, 15, 1), random_line(), txn);
    scoreboard.lose_line(line_of(addr_of(5, 15, 1)));
    write(1, addr_of(6, 16, 1), random_line(), txn);
    scoreboard.lose_line(line_of(addr_of(6, 16, 1)));

    // found by a WRITE and by an invalidating snoop of another line of the set
    write(3, addr_of(5, 15, 2), random_line(), txn);
    if (!txn.err)
      fail("a WRITE to a set with a bad way was acknowledged without rsp_err");
    expect_count(5, 1);
    snoop(SNP_INVALID, addr_of(6, 16, 2), 0, snoop_txn);
    if (!snoop_txn.err || !snoop_txn.hit || snoop_txn.dirty)
      fail("an invalidating snoop of an S line in a set with a bad way did not hit clean with snp_rsp_err");
    expect_count(6, 1);

    // The tag clear after rst_n does not use an armed injection, so every
    // set reads back with good parity.
    arm(7);
    assert_core_reset();
    cycles(20);
    release_core_reset();
    wait_landed();
    for (int set = 0; set < SETS; set++)
      void'(send_snoop(2'(set), addr_of(7, set, 3)));
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++)
      expect_count(bank, 0);

    // An injection written while rst_n is asserted waits for the tag clear
    // and the transfer after it, and then goes to the first tag write, the
    // install of a fill, which the READ or the next one finds.
    assert_core_reset();
    cycles(20);
    write_done = 0.0;
    fork
      begin
        apb_write(REG_PARITY_INJECT, 32'(1) << 7);
        write_done = $realtime;
      end
    join_none
    cycles(40);
    release_core_reset();
    release_time = $realtime;
    while (write_done == 0.0)
      cycles(1);
    if (write_done < release_time)
      fail("a write of PARITY_INJECT during rst_n completed before the tag clear ended");
    wait_injected();
    read(0, addr_of(7, 17, 1), first);
    read(2, addr_of(7, 17, 1), txn);
    if (!(first.err || txn.err) || txn.read_data !== memory_value(addr_of(7, 17, 1)))
      fail("the injection armed during rst_n was not found after the first fill");
    expect_count(7, 1);
    scoreboard.parity_expected = 0;
  endtask

  task wait_injected();
    logic [31:0] value;
    value = 1;
    for (int tries = 0; tries < 50 && value != 0; tries++)
      apb_read(REG_PARITY_INJECT, value);
    if (value != 0)
      fail($sformatf("PARITY_INJECT still reads %08h", value));
  endtask
endclass
