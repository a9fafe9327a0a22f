// rst_n pulses shorter than a cycle and rst_n during the tag clear, each
// followed by the first accesses to lines that were cached before it
class l2_test_clear_reset extends l2_env;
  logic [39:0] lines[$];
  l2_core_txn held[PORTS];

  // requests presented on every port while the readies are low, to be
  // taken at the first edge with ready high
  function void present_requests(int round);
    foreach (held[p])
      held[p] = send(p, OP_READ, addr_of((p + 4 * round) % BANKS, 20 + p, 500 + round));
  endfunction

  // rst_n low between two edges, so that only the synchronizer sees it
  task short_pulse(real width);
    @(posedge ctrl.clk);
    #(period * 0.3);
    ctrl.rst_n = 0;
    #(period * width);
    ctrl.rst_n = 1;
  endtask

  task check_held(longint ready_cycle, string what);
    foreach (held[p]) begin
      wait_accepted(held[p]);
      if (held[p].issue_cycle != ready_cycle)
        fail($sformatf("%s: %s presented through the reset was taken at cycle %0d, want %0d", what,
                       held[p].describe(), held[p].issue_cycle, ready_cycle));
    end
  endtask

  // Every line was cached before the reset and is invalid after the clear,
  // so its first READ fetches it and its second hits.
  task first_accesses(string what);
    l2_core_txn reads[$];
    foreach (lines[n])
      reads.push_back(send(n % PORTS, OP_READ, lines[n]));
    foreach (reads[n]) begin
      wait_done(reads[n]);
      if (!reads[n].fetch_seen)
        fail($sformatf("%s: %s hit a line cached before rst_n", what, reads[n].describe()));
    end
    reads.delete();
    foreach (lines[n])
      reads.push_back(send((n + 1) % PORTS, OP_READ, lines[n]));
    foreach (reads[n]) begin
      wait_done(reads[n]);
      if (reads[n].fetch_seen)
        fail($sformatf("%s: %s missed on a line just fetched", what, reads[n].describe()));
    end
    wait_quiet();
  endtask

  task body();
    longint ready_cycle;

    // the first and last sets of every bank, one line written and one read
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set += SETS - 1) begin
        lines.push_back(addr_of(bank, set, 200 + bank));
        lines.push_back(addr_of(bank, set, 300 + bank));
      end
    end
    foreach (lines[n])
      void'(send(n % PORTS, (n % 2) ? OP_WRITE : OP_READ, lines[n], random_line()));
    wait_quiet();

    // A pulse between two edges is seen by the synchronizer alone. The
    // interface gives no minimum width, so it must still clear the tags and
    // keep every ready low until 64 to 70 edges after its release
    // (Culion-L2 interface, Reset).
    for (int round = 0; round < 2; round++) begin
      short_pulse(round ? 0.2 : 0.5);
      present_requests(round);
      release_core_reset(1);
      ready_cycle = core[0].cycle + 1;
      check_held(ready_cycle, $sformatf("short rst_n pulse %0d", round));
      wait_quiet();
      first_accesses($sformatf("after short rst_n pulse %0d", round));
    end

    // rst_n again partway through the clear, and a pulse at its last cycles
    assert_core_reset();
    present_requests(2);
    cycles(3);
    @(posedge ctrl.clk);
    #(period * 0.35);
    ctrl.rst_n = 1;
    cycles(30);
    assert_core_reset();
    cycles(3);
    release_core_reset();
    ready_cycle = core[0].cycle + 1;
    check_held(ready_cycle, "rst_n during the tag clear");
    wait_quiet();
    first_accesses("after rst_n during the tag clear");

    assert_core_reset();
    present_requests(3);
    cycles(3);
    @(posedge ctrl.clk);
    #(period * 0.35);
    ctrl.rst_n = 1;
    cycles(62);
    short_pulse(0.4);
    release_core_reset(1);
    ready_cycle = core[0].cycle + 1;
    check_held(ready_cycle, "short rst_n pulse at the end of the tag clear");
    wait_quiet();
    first_accesses("after a short rst_n pulse at the end of the tag clear");
  endtask
endclass
