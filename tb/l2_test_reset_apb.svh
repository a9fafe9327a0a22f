// presetn alone in mid-traffic and during a configuration transfer
class l2_test_reset_apb extends l2_env;
  task body();
    l2_core_txn txn;
    l2_core_txn held[3];
    logic [31:0] status;
    logic [31:0] demand;
    logic [31:0] demand_after;
    logic [31:0] hint_count;
    logic [31:0] value;
    bit err;
    int awake_latency;
    int sleeping_latency;
    logic [39:0] probe;

    // Traffic from ports 1 to 3 over banks 0 to 5. Port 0 and bank 7 stay
    // quiet for the latency probes.
    for (int bank = 0; bank < 6; bank++) begin
      for (int set = 0; set < 3; set++) begin
        for (int tag = 1; tag <= 10; tag++)
          pool.push_back(addr_of(bank, set, tag));
      end
    end
    memory.latency_min = 4;
    memory.latency_max = 30;
    probe = addr_of(7, 10, 77);
    read(0, probe, txn);
    read(0, probe, txn);
    awake_latency = txn.latency();
    configure(1, 2, 1, 8);
    fork
      traffic(1, 100000);
      traffic(2, 100000);
      traffic(3, 100000);
      snoop_traffic(100000, 8);
    join_none
    wait_asleep(7, 8'hff);
    wait_asleep(6, 8'hff);
    wake_counters(demand, hint_count);

    // presetn falls during a status read
    fork
      apb.read(REG_BANK_STATUS + 12'(8 * 7), value, err);
    join_none
    repeat (4)
      @(posedge ctrl.pclk);
    #(pclk_period * 0.4);
    ctrl.presetn = 0;
    while (apb.busy)
      @(posedge ctrl.pclk);
    if (!apb.last_aborted)
      fail("the status read cut by presetn was completed");

    // the clk side keeps its configuration, so the probe line still sleeps
    read(0, probe, txn);
    sleeping_latency = txn.latency();
    if (sleeping_latency < awake_latency + 8 + 1 || sleeping_latency > awake_latency + 6 + 8 + 1)
      fail($sformatf("during presetn a sleeping hit took %0d cycles, want %0d to %0d", sleeping_latency,
                     awake_latency + 8 + 1, awake_latency + 6 + 8 + 1));
    cycles(30);
    read(0, probe, txn);
    if (txn.latency() < awake_latency + 8 + 1)
      fail("during presetn the probe line did not sleep again");
    repeat (6)
      @(posedge ctrl.pclk);
    release_apb_reset(0.7);

    // the cut read's answer is not taken for the next one of the same bank
    apb_expect(REG_BANK_STATUS + 12'(8 * 7), 32'h0000_00ff, "BANK_STATUS of bank 7 after a cut read");
    apb_expect(REG_BANK_PARITY + 12'(8 * 7), 0, "BANK_PARITY of bank 7 after a cut read");
    apb_expect(REG_DECAY_TICK, 32'(RESET_DECAY_TICK), "DECAY_TICK after presetn");
    apb_expect(REG_DECAY_LIMIT, 32'(RESET_DECAY_LIMIT), "DECAY_LIMIT after presetn");
    apb_expect(REG_WAKE_TIME, 32'(RESET_WAKE_TIME), "WAKE_TIME after presetn");
    apb_expect(REG_PARITY_INJECT, 0, "PARITY_INJECT after presetn");
    wait_landed();
    wake_counters(demand_after, hint_count);
    if (demand_after < demand + 2)
      fail($sformatf("WAKE_DEMAND went from %0d to %0d across presetn", demand, demand_after));

    // sleep is off in the reset configuration
    read(0, probe, txn);
    cycles(40);
    read(0, probe, txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("after presetn the probe line slept again (latency %0d)", txn.latency()));

    // status reads cut at every stage of the fetch, a tenth of a pclk cycle
    // apart, each followed by reads of the same bank that must return its
    // own value
    for (int step = 10; step <= 60; step++) begin
      fork
        apb.read(REG_BANK_STATUS + 12'(8 * 6), value, err);
      join_none
      repeat (step / 10)
        @(posedge ctrl.pclk);
      #(pclk_period * (0.05 + 0.1 * (step % 10)));
      ctrl.presetn = 0;
      while (apb.busy)
        @(posedge ctrl.pclk);
      release_apb_reset((step % 2) ? 0.3 : 0.7);
      apb_expect(REG_BANK_STATUS + 12'(8 * 6), 32'h0000_00ff, $sformatf("BANK_STATUS after a read cut at step %0d", step));
      if (step % 5 == 0)
        apb_expect(REG_BANK_PARITY + 12'(8 * 6), 0, $sformatf("BANK_PARITY after a read cut at step %0d", step));
    end

    // A status read cut while its answer waits behind READ data held at a
    // core port. The next status read, of another bank, waits until that
    // answer is back and returns a value of its own. The fills have woken
    // three ways of bank 6, so the two banks differ.
    core[0].rsp_ready_percent = 0;
    for (int n = 0; n < 3; n++)
      held[n] = send(0, OP_READ, addr_of(6, 1, 1 + n));
    cycles(80);
    fork
      apb.read(REG_BANK_STATUS + 12'(8 * 6), value, err);
    join_none
    repeat (4)
      @(posedge ctrl.pclk);
    #(pclk_period * 0.4);
    ctrl.presetn = 0;
    while (apb.busy)
      @(posedge ctrl.pclk);
    release_apb_reset(0.3);
    fork
      begin
        repeat (20)
          @(posedge ctrl.pclk);
        core[0].rsp_ready_percent = 100;
      end
    join_none
    apb_read(REG_BANK_STATUS + 12'(8 * 7), value);
    foreach (held[n])
      wait_done(held[n]);
    apb_expect(REG_BANK_STATUS + 12'(8 * 7), value, "BANK_STATUS of bank 7 read behind a cut read, read again");
    apb_read(REG_BANK_STATUS + 12'(8 * 6), status);
    if (status == value)
      fail($sformatf("bench: banks 6 and 7 show the same status %08h", value));
    apb_expect(REG_BANK_PARITY + 12'(8 * 6), 0, "BANK_PARITY after a cut read waited behind READ data");
    wait_landed();

    // presetn during a configuration transfer
    configure(1, 2, 1, 8);
    apb_write(REG_WAKE_TIME, 12);
    @(posedge ctrl.pclk);
    #(pclk_period * 0.2);
    ctrl.presetn = 0;
    repeat (5)
      @(posedge ctrl.pclk);
    release_apb_reset(0.6);
    wait_landed();
    apb_expect(REG_CTRL, 0, "CTRL after presetn during a transfer");
    apb_expect(REG_WAKE_TIME, 32'(RESET_WAKE_TIME), "WAKE_TIME after presetn during a transfer");
    read(0, probe, txn);
    cycles(40);
    read(0, probe, txn);
    if (txn.latency() != awake_latency)
      fail($sformatf("after presetn during a transfer the probe line slept (latency %0d)", txn.latency()));

    stop_traffic = 1;
    wait_quiet();
    for (int n = 0; n < pool.size(); n++)
      void'(send(n % PORTS, OP_READ, pool[n]));
    wait_quiet();
  endtask
endclass
