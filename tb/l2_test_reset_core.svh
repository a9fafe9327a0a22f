// rst_n alone in mid-traffic, and sleep held off until the configuration lands
class l2_test_reset_core extends l2_env;
  l2_core_txn held[PORTS];
  l2_snoop_txn held_snoop;
  logic [31:0] status_value;
  bit status_err;
  real status_done;

  // note the requests presented, and not yet taken, as rst_n falls
  function void note_held();
    foreach (core[p]) begin
      held[p] = null;
      if (core[p].sending != null && core[p].send_beat == 0)
        held[p] = core[p].sending;
    end
    held_snoop = snooper.presenting;
  endfunction

  task body();
    l2_core_txn txn;
    logic [31:0] status;
    longint ready_cycle;
    real ready_time;
    int awake_latency;

    // traffic over banks 0 to 5, with a slow decay kept through rst_n
    for (int bank = 0; bank < 6; bank++) begin
      for (int set = 0; set < 3; set++) begin
        for (int tag = 1; tag <= 10; tag++)
          pool.push_back(addr_of(bank, set, tag));
      end
    end
    memory.latency_min = 4;
    memory.latency_max = 30;
    memory.ready_percent = 80;
    memory.interleave = 1;
    request_gap = 1;
    configure(1, 64, 4, 8);
    fork
      traffic(0, 100000);
      traffic(1, 100000);
      traffic(2, 100000);
      traffic(3, 100000);
      snoop_traffic(100000, 8);
    join_none
    cycles(700);

    // rst_n falls between edges with requests presented on every port
    void'(send_snoop(SNP_SHARED, pool[0]));
    cycles(2);
    @(posedge ctrl.clk);
    #(period * 0.6);
    note_held();
    ctrl.rst_n = 0;
    stop_traffic = 1;

    // CURRENT falls during reset, and a status read waits for the tag clear
    repeat (6)
      @(posedge ctrl.pclk);
    apb_read(REG_CFG_STATUS, status);
    if (status[1])
      fail($sformatf("CFG_STATUS reads %08h during rst_n, CURRENT should be 0", status));
    status_done = 0.0;
    fork
      begin
        apb.read(REG_BANK_STATUS, status_value, status_err);
        status_done = $realtime;
      end
    join_none
    cycles(200);
    release_core_reset();
    ready_cycle = core[0].cycle + 1;
    ready_time = $realtime;

    // the requests held through reset go at the first edge with ready high
    foreach (held[p]) begin
      if (held[p] == null)
        continue;
      wait_accepted(held[p]);
      if (held[p].issue_cycle != ready_cycle)
        fail($sformatf("%s held through reset was taken at cycle %0d, want %0d", held[p].describe(),
                       held[p].issue_cycle, ready_cycle));
    end
    if (held_snoop != null) begin
      while (!held_snoop.issued)
        cycles(1);
      if (held_snoop.issue_cycle != ready_cycle)
        fail($sformatf("%s held through reset was not taken at the first edge", held_snoop.describe()));
    end
    while (status_done == 0.0)
      cycles(1);
    if (status_err || status_value != 0 || status_done < ready_time)
      fail($sformatf("a BANK_STATUS read during reset returned %08h (pslverr %0d) before the tag clear ended",
                     status_value, status_err));

    // APB registers kept, clk-side counters lost
    wait_landed();
    apb_expect(REG_CTRL, 1, "CTRL after rst_n");
    apb_expect(REG_DECAY_TICK, 64, "DECAY_TICK after rst_n");
    apb_expect(REG_DECAY_LIMIT, 4, "DECAY_LIMIT after rst_n");
    apb_expect(REG_WAKE_TIME, 8, "WAKE_TIME after rst_n");
    apb_expect(REG_WAKE_DEMAND, 0, "WAKE_DEMAND after rst_n");
    apb_expect(REG_WAKE_HINT, 0, "WAKE_HINT after rst_n");
    for (int bank = 0; bank < BANKS; bank++)
      apb_expect(REG_BANK_PARITY + 12'(8 * bank), 0, "BANK_PARITY after rst_n");

    // traffic again, checked against memory as it was at the reset
    stop_traffic = 0;
    fork
      traffic(0, 60);
      traffic(1, 60);
      traffic(2, 60);
      traffic(3, 60);
      snoop_traffic(30, 8);
    join
    wait_quiet();

    // A second reset with pclk stopped from before it. No configuration
    // transfer can start, so sleep must stay off.
    configure(1, 2, 1, 8);
    memory.ready_percent = 100;
    @(posedge ctrl.pclk);
    ctrl.pclk_run = 0;
    cycles(20);
    assert_core_reset();
    cycles(50);
    release_core_reset();
    read(0, addr_of(7, 9, 1), txn);
    read(0, addr_of(7, 9, 1), txn);
    awake_latency = txn.latency();
    cycles(60);
    read(0, addr_of(7, 9, 1), txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("a subarray slept before the configuration landed (latency %0d, awake %0d)",
                     txn.latency(), awake_latency));
    ctrl.pclk_run = 1;
    wait_landed();
    cycles(60);
    read(0, addr_of(7, 9, 1), txn);
    if (txn.latency() != awake_latency + 3 + 8 + 1)
      fail($sformatf("after the configuration landed the idle subarray did not sleep (latency %0d, awake %0d)",
                     txn.latency(), awake_latency));

    // pclk stopped during a configuration transfer: the core side runs on,
    // and the transfer lands once pclk runs again
    configure(0, 2, 1, 8);
    read(0, addr_of(7, 9, 1), txn);
    apb_write(REG_CTRL, 1);
    cycles(1);
    ctrl.pclk_run = 0;
    for (int n = 0; n < 16; n++)
      void'(send(n % PORTS, (n % 3 == 1) ? OP_WRITE : OP_READ, addr_of(n % BANKS, 9, 2), random_line()));
    wait_quiet();
    cycles(200);
    ctrl.pclk_run = 1;
    wait_landed();
    cycles(60);
    read(0, addr_of(7, 9, 1), txn);
    if (txn.latency() != awake_latency + 3 + 8 + 1)
      fail($sformatf("a transfer held by a stopped pclk did not enable sleep once pclk ran (latency %0d, awake %0d)",
                     txn.latency(), awake_latency));

    // rst_n while bank 0 has one subarray waking and the others asleep
    read(0, addr_of(0, 9, 1), txn);
    wait_asleep(0, 8'hff);
    configure(0, 2, 1, 63);
    bank_status(0, status);
    if (status[7:0] != 8'hff)
      fail($sformatf("clearing SLEEP_EN woke bank 0 subarrays without an access (status %08h)", status));
    txn = send(0, OP_READ, addr_of(0, 9, 1));
    cycles(30);
    assert_core_reset();
    cycles(20);
    release_core_reset();
    bank_status(0, status);
    if (status != 0)
      fail($sformatf("bank 0 reads BANK_STATUS %08h after rst_n, want every subarray awake", status));
    read(1, addr_of(0, 9, 1), txn);
    read(1, addr_of(0, 9, 1), txn);
    if (txn.fetch_seen || txn.latency() != awake_latency)
      fail($sformatf("%s after rst_n took %0d cycles, want an awake hit in %0d", txn.describe(), txn.latency(),
                     awake_latency));
    apb_expect(REG_WAKE_DEMAND, 0, "WAKE_DEMAND after rst_n with subarrays asleep");
    apb_expect(REG_WAKE_HINT, 0, "WAKE_HINT after rst_n with subarrays asleep");
    configure(0, 1024, 8, 8);
  endtask
endclass
