// The first contest at each bank's request crossbar after rst_n
class l2_test_first_grant extends l2_env;
  int lower_first;

  // Port 0 and a rival present a READ to one bank at the same edge, the
  // first requests since rst_n. The cache is empty after the reset, so both
  // miss, and the bank places its misses and sends their READ_SHARED in the
  // order in which its crossbar took them. Port 0 must go first
  // (Culion-L2 specification, Organisation).
  task contest(int bank, int rival, int tag);
    l2_core_txn low;
    l2_core_txn high;
    int seen;
    l2_mem_txn first;
    l2_mem_txn second;

    assert_core_reset();
    cycles(3);
    release_core_reset();
    cycles(2);

    seen = memory.fills_seen.size();
    low = send(0, OP_READ, addr_of(bank, 30 + rival, tag));
    high = send(rival, OP_READ, addr_of(bank, 30 + rival, tag + 1));
    wait_done(low);
    wait_done(high);
    wait_quiet();

    if (low.issue_cycle != high.issue_cycle) begin
      fail($sformatf("bank %0d: the READs of ports 0 and %0d were taken at cycles %0d and %0d, not together",
                     bank, rival, low.issue_cycle, high.issue_cycle));
      return;
    end
    if (memory.fills_seen.size() != seen + 2) begin
      fail($sformatf("bank %0d: two READ misses after rst_n made %0d memory reads, want 2", bank,
                     memory.fills_seen.size() - seen));
      return;
    end
    first = memory.fills_seen[seen];
    second = memory.fills_seen[seen + 1];
    if (first.line() == low.line() && second.line() == high.line())
      lower_first++;
    else
      fail($sformatf("bank %0d took port %0d ahead of port 0 in its first contest after rst_n (%s, then %s)",
                     bank, rival, first.describe(), second.describe()));
  endtask

  task body();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int rival = 1; rival < PORTS; rival++)
        contest(bank, rival, 800 + 2 * (bank * PORTS + rival));
    end
    $display("port 0 won %0d of %0d first contests after rst_n", lower_first, BANKS * (PORTS - 1));
  endtask
endclass
