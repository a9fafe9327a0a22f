// A status read while a WRITE_BACK waits at the memory port
// The read must end within about 10 pclk cycles, because a class that its
// consumer holds back never stops the others.
class l2_test_status_behind_writeback extends l2_test_pending_victims;
  localparam int WAIT_LIMIT = 40;

  task body();
    l2_core_txn miss;
    logic [31:0] status;
    bit answered;
    realtime start;

    l2_core_txn second;

    memory.latency_min = 4;
    memory.latency_max = 12;
    dirty_set(FIRST_SET, victims[0]);
    configure(1, 32, 2, 8);
    wait_asleep(BANK, 8'hff);

    // two dirty victims, their fills and write-backs held
    memory.hold_fills = 1;
    memory.hold_writebacks = 1;
    miss = send(0, OP_READ, addr_of(BANK, FIRST_SET, WAYS + 1));
    second = send(1, OP_WRITE, addr_of(BANK, FIRST_SET, WAYS + 2), random_line());
    cycles(100);

    // a status read normally takes about 10 pclk cycles
    answered = 0;
    start = $realtime;
    fork
      begin
        bank_status(BANK, status);
        answered = 1;
      end
    join_none
    for (int wait_cycles = 0; wait_cycles < WAIT_LIMIT && !answered; wait_cycles++)
      #(pclk_period);
    if (!answered)
      fail($sformatf("bank %0d's status answer still waits %0.0f ns after its read, behind a WRITE_BACK held at the memory port",
                     BANK, $realtime - start));

    memory.hold_writebacks = 0;
    memory.hold_fills = 0;
    wait (answered);
    wait_done(miss);
    wait_done(second);
    wait_quiet();
    configure(0, 1024, 8, 8);
  endtask
endclass
