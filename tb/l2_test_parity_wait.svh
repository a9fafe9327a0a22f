// Tag parity errors found by requests that must wait for their line
class l2_test_parity_wait extends l2_test_parity;
  // The first READ of the line misses and its fill is held. After arming, a
  // snoop of the E line beside it is the bank's first tag write, so that way
  // gets bad parity. The second request to the line then finds the error
  // while it has to wait, and must still carry it (Errors).
  task error_while_waiting(int set, logic [1:0] op, string what);
    l2_core_txn first;
    l2_core_txn second;
    l2_core_txn txn;
    l2_snoop_txn snoop_txn;
    logic [39:0] neighbour;
    logic [39:0] target;
    logic [31:0] count;
    line_data_t data;

    neighbour = addr_of(0, set, 1);
    target = addr_of(0, set, 2);
    preload(0, neighbour, 1);
    apb_read(REG_BANK_PARITY, count);

    memory.hold_fills = 1;
    first = send(1, OP_READ, target);
    while (!first.fetch_seen)
      cycles(1);
    arm(0);
    expect_snoop(SNP_SHARED, neighbour, 1, 0, $sformatf("%s: snoop of an E line", what), snoop_txn);
    scoreboard.lose_line(line_of(neighbour));

    data = random_line();
    second = send(2, op, target, data);
    expect_count(0, count + 1);
    if (first.done || second.done)
      fail($sformatf("%s: a request to the line was answered while its fill was held", what));
    memory.hold_fills = 0;
    wait_done(first);
    wait_done(second);
    $display("%s: rsp_err %0d on the held READ and %0d on the second request", what, first.err, second.err);
    if (int'(first.err) + int'(second.err) != 1)
      fail($sformatf("%s: one parity error was counted and %0d of the two requests carry rsp_err, want one",
                     what, int'(first.err) + int'(second.err)));

    // the bad way was written I, and the line beside it comes back from memory
    read(3, neighbour, txn);
    if (txn.err || !txn.fetch_seen || txn.read_data !== memory_value(neighbour))
      fail($sformatf("%s: the line under the parity error did not miss cleanly", what));
    if (op == OP_WRITE)
      expect_read(0, target, data, $sformatf("%s: line written after the error", what), txn);
    else
      read(0, target, txn);
    if (txn.err)
      fail($sformatf("%s: %s after the error still carries rsp_err", what, txn.describe()));
    expect_count(0, count + 1);
  endtask

  task body();
    memory.latency_min = 6;
    memory.latency_max = 12;
    scoreboard.parity_expected = 1;
    error_while_waiting(40, OP_READ, "READ behind a held READ");
    error_while_waiting(41, OP_WRITE, "WRITE behind a held READ");
    scoreboard.parity_expected = 0;
  endtask
endclass
