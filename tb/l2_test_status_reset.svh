// presetn during a status fetch that outlasts the reset and its release
class l2_test_status_reset extends l2_env;
  task body();
    l2_core_txn txn;
    l2_core_txn held[3];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] demand;
    logic [31:0] demand_after;
    logic [31:0] hint_count;
    bit err;
    int awake_latency;
    logic [39:0] probe;

    // awake latency of a probe line in bank 7, then a fast decay
    probe = addr_of(7, 11, 41);
    read(1, probe, txn);
    read(1, probe, txn);
    awake_latency = txn.latency();
    configure(1, 2, 1, 8);
    wait_asleep(7, 8'hff);
    wait_asleep(6, 8'hff);

    // READ data held at port 0 stalls bank 6's data stage, so its status
    // answer waits behind it
    core[0].rsp_ready_percent = 0;
    for (int n = 0; n < 3; n++)
      held[n] = send(0, OP_READ, addr_of(6, 4, 1 + n));
    cycles(150);

    // presetn cuts the status read, and the transfer that follows its
    // release starts while the fetch of the cut read is still out
    fork
      apb.read(REG_BANK_STATUS + 12'(8 * 6), value, err);
    join_none
    repeat (4)
      @(posedge ctrl.pclk);
    #(pclk_period * 0.4);
    ctrl.presetn = 0;
    while (apb.busy)
      @(posedge ctrl.pclk);
    if (!apb.last_aborted)
      fail("the status read cut by presetn was completed");
    repeat (3)
      @(posedge ctrl.pclk);
    release_apb_reset(0.5);
    repeat (20)
      @(posedge ctrl.pclk);
    core[0].rsp_ready_percent = 100;
    foreach (held[n])
      wait_done(held[n]);

    // The transfer after presetn copies the reset values (Culion-L2
    // specification, Reset), so sleep is off once CURRENT reads 1 and the
    // probe line, woken once, stays awake. The probe goes before any read of
    // a clk-side register, which crosses in a transfer of its own, so that
    // only the transfer after the reset can have set the configuration.
    wait_landed();
    read(1, probe, txn);
    cycles(40);
    read(1, probe, txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("after presetn during a status fetch the probe line slept (latency %0d, awake %0d)",
                     txn.latency(), awake_latency));
    apb_expect(REG_CTRL, 0, "CTRL after presetn during a status fetch");
    apb_expect(REG_DECAY_TICK, 32'(RESET_DECAY_TICK), "DECAY_TICK after presetn during a status fetch");
    apb_expect(REG_DECAY_LIMIT, 32'(RESET_DECAY_LIMIT), "DECAY_LIMIT after presetn during a status fetch");
    apb_expect(REG_WAKE_TIME, 32'(RESET_WAKE_TIME), "WAKE_TIME after presetn during a status fetch");

    // The cut read's answer still shows the ways that the fills woke, so it
    // differs from bank 7's, where only the probe line's way 0 is awake.
    apb_expect(REG_BANK_STATUS + 12'(8 * 7), 32'h0000_00fe, "BANK_STATUS of bank 7 after the cut fetch");
    apb_expect(REG_BANK_PARITY + 12'(8 * 6), 0, "BANK_PARITY of bank 6 after the cut fetch");
    apb_read(REG_BANK_STATUS + 12'(8 * 6), status);
    if (status[23:8] != 0)
      fail($sformatf("BANK_STATUS of bank 6 reads %08h after the cut fetch, want no way waking or hinted",
                     status));

    // the next transfers: a write that lands, and a counter read
    wake_counters(demand, hint_count);
    configure(1, 2, 1, 8);
    cycles(40);
    read(1, probe, txn);
    if (txn.latency() < awake_latency + 3 + 8 + 1)
      fail($sformatf("the configuration written after the cut fetch did not put the probe line to sleep (latency %0d)",
                     txn.latency()));
    apb_read(REG_WAKE_DEMAND, demand_after);
    if (demand_after != demand + 1)
      fail($sformatf("WAKE_DEMAND went from %0d to %0d over one sleeping hit", demand, demand_after));
  endtask
endclass
