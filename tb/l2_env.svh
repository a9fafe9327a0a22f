// Agents, scoreboard and the tasks that every test uses
class l2_env;
  virtual l2_ctrl_if ctrl;
  l2_model model;
  l2_scoreboard scoreboard;
  l2_core_agent core[PORTS];
  l2_mem_agent memory;
  l2_snoop_agent snooper;
  l2_apb_agent apb;

  real period;
  real pclk_period;
  int max_age_cycles;
  int last_ready_edges;
  logic [3:0] next_id[PORTS];
  process deadline_process;

  // random traffic
  logic [39:0] pool[$];
  int read_percent;
  int write_percent;
  int hint_percent;
  int max_open;
  int request_gap;
  bit stop_traffic;
  bit finishing;

  function void attach(virtual l2_ctrl_if ctrl, virtual l2_core_if core0, virtual l2_core_if core1,
                       virtual l2_core_if core2, virtual l2_core_if core3, virtual l2_mem_if mem,
                       virtual l2_snoop_if snp, virtual l2_apb_if apb_vif, real period,
                       real pclk_period, int unsigned seed);
    this.ctrl = ctrl;
    this.period = period;
    this.pclk_period = pclk_period;
    model = new(seed);
    scoreboard = new(model, period);
    memory = new(mem, ctrl, scoreboard, model);
    scoreboard.memory = memory;
    core[0] = new(0, core0, ctrl, scoreboard);
    core[1] = new(1, core1, ctrl, scoreboard);
    core[2] = new(2, core2, ctrl, scoreboard);
    core[3] = new(3, core3, ctrl, scoreboard);
    snooper = new(snp, ctrl, scoreboard);
    apb = new(apb_vif, ctrl, pclk_period);
    foreach (next_id[p])
      next_id[p] = '0;
    max_age_cycles = 8000;
    read_percent = 45;
    write_percent = 35;
    hint_percent = 15;
    max_open = 6;
    request_gap = 4;
  endfunction

  virtual task body();
  endtask

  task run();
    foreach (core[p])
      core[p].drive_reset_values();
    memory.drive_reset_values();
    snooper.drive_reset_values();
    apb.start();
    fork
      clock_agents();
      watch_core_reset();
      watch_age();
    join_none
    power_on();
    body();
    wait_quiet();
    end_deadline();
  endtask

  // A test that follows another in one run keeps its agents, model and
  // scoreboard, whose processes go on, and starts again from power-on. The
  // reset falls between two edges of clk, as in assert_core_reset, because
  // the bench judges the readies at each edge.
  task run_after(l2_env previous);
    ctrl = previous.ctrl;
    period = previous.period;
    pclk_period = previous.pclk_period;
    model = previous.model;
    scoreboard = previous.scoreboard;
    memory = previous.memory;
    core = previous.core;
    snooper = previous.snooper;
    apb = previous.apb;
    next_id = previous.next_id;
    assert_core_reset();
    power_on();
    body();
    wait_quiet();
    end_deadline();
  endtask

  // The limit of a test ends with it, so that each later test of a run is
  // timed by its own limit alone.
  task end_deadline();
    if (deadline_process != null)
      deadline_process.kill();
  endtask

  // One process serves every clk agent. Ports are sampled at the falling
  // edge, where they hold what the next rising edge takes, and inputs change
  // a tenth of a period after the rising edge, as through a hold delay. No
  // input then changes in the time step of a clock edge, which keeps gate
  // level runs with zero-delay clock trees free of races. The memory side
  // drives first, so that a fill and a snoop to one line settle their order
  // within the cycle.
  local task clock_agents();
    forever begin
      @(negedge ctrl.clk);
      memory.sample();
      snooper.sample();
      foreach (core[p])
        core[p].sample();
      @(posedge ctrl.clk);
      #(period * 0.1);
      memory.drive();
      snooper.drive();
      foreach (core[p])
        core[p].drive();
    end
  endtask

  // resets

  local task watch_core_reset();
    forever begin
      @(negedge ctrl.rst_n);
      scoreboard.reset();
      memory.abort();
      snooper.abort();
      foreach (core[p])
        core[p].abort();
    end
  endtask

  // Both resets from the start. rst_n is released first, so that the
  // release of presetn alone can be timed against apb_pready.
  task power_on();
    ctrl.rst_n = 0;
    ctrl.presetn = 0;
    repeat (3)
      @(posedge ctrl.pclk);
    release_core_reset();
    release_apb_reset(0.3);
    wait_landed();
  endtask

  // Release presetn with a read of CTRL already in its access phase. The
  // read must wait through the synchronizer and end 3 or 4 edges after the
  // release, as apb_pready rises 2 or 3 edges after it, with the reset value.
  task release_apb_reset(real phase);
    logic [31:0] value;
    bit err;
    int edges;
    bit done;
    done = 0;
    fork
      begin
        apb.read_across_reset(REG_CTRL, value, err, edges);
        done = 1;
      end
    join_none
    repeat (4)
      @(posedge ctrl.pclk);
    #(pclk_period * phase);
    ctrl.presetn = 1;
    while (!done)
      @(posedge ctrl.pclk);
    $display("presetn released, the read held across it ended %0d pclk edges later", edges);
    if (edges < 3 || edges > 4)
      fail($sformatf("the read held across the release of presetn ended %0d edges after it, want 3 or 4",
                     edges));
    if (err || value !== 0)
      fail($sformatf("the read held across the release of presetn returned CTRL %08h, pslverr %0d", value, err));
  endtask

  function bit readies(output bit all_high);
    bit any_high;
    any_high = memory.vif.rsp_ready || snooper.vif.req_ready;
    all_high = memory.vif.rsp_ready && snooper.vif.req_ready;
    foreach (core[p]) begin
      any_high = any_high || core[p].vif.req_ready;
      all_high = all_high && core[p].vif.req_ready;
    end
    return any_high;
  endfunction

  // Release rst_n between two edges and count the edges until the readies
  // rise, which covers the synchronizer and the tag clear. A test that has
  // released it itself passes released.
  task release_core_reset(bit released = 0);
    bit all_high;
    int edges;
    if (!released) begin
      @(posedge ctrl.clk);
      #(period * 0.35);
      ctrl.rst_n = 1;
    end
    edges = 0;
    forever begin
      @(posedge ctrl.clk);
      #(period * 0.1);
      edges++;
      if (readies(all_high)) begin
        if (!all_high)
          fail($sformatf("readies rose %0d edges after the release of rst_n, but not together", edges));
        break;
      end
      if (edges > 200) begin
        fail("readies did not rise within 200 edges of the release of rst_n");
        break;
      end
    end
    last_ready_edges = edges;
    $display("rst_n released, readies rose after %0d edges", edges);
    if (edges < 64 || edges > 70)
      fail($sformatf("readies rose %0d edges after the release of rst_n, want 64 to 70", edges));
  endtask

  task assert_core_reset();
    @(posedge ctrl.clk);
    #(period * 0.6);
    ctrl.rst_n = 0;
  endtask

  // Watchdog on every open request. All requests past their age are
  // reported before the run ends, so that a dead-lock shows what waits.
  local task watch_age();
    forever begin
      bit stale;
      repeat (256)
        @(posedge ctrl.clk);
      stale = 0;
      foreach (scoreboard.open_core[i]) begin
        if ($realtime - scoreboard.open_core[i].issue_time > max_age_cycles * period) begin
          fail($sformatf("%s was not answered within %0d cycles", scoreboard.open_core[i].describe(),
                         max_age_cycles));
          stale = 1;
        end
      end
      foreach (scoreboard.open_snoops[i]) begin
        if ($realtime - scoreboard.open_snoops[i].issue_time > max_age_cycles * period) begin
          fail($sformatf("%s was not answered within %0d cycles", scoreboard.open_snoops[i].describe(),
                         max_age_cycles));
          stale = 1;
        end
      end
      if (stale) begin
        memory.report_waiting();
        finish_run();
      end
      scoreboard.prune();
    end
  endtask

  task wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = snooper.busy() || !scoreboard.idle() || !memory.idle();
      foreach (core[p])
        busy = busy || core[p].busy();
      if (!busy)
        break;
      @(posedge ctrl.clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task cycles(int count);
    repeat (count)
      @(posedge ctrl.clk);
  endtask

  // A directed run that outlives its limit has dead-locked. The limit holds
  // from the call, reset and configuration included.
  task deadline(int limit, string what);
    fork
      begin
        deadline_process = process::self();
        cycles(limit);
        fail($sformatf("time-out: %s did not end within %0d cycles", what, limit));
        finish_run();
      end
    join_none
  endtask

  // memory reads of one line seen in the run
  function int fills_of(line_t line);
    int count;
    count = 0;
    foreach (memory.fills_seen[i]) begin
      if (memory.fills_seen[i].line() == line)
        count++;
    end
    return count;
  endfunction

  // addresses and data

  function logic [39:0] addr_of(int bank, int set, int tag);
    logic [39:0] addr;
    addr = '0;
    addr[BANK_LSB +: BANK_W] = bank[BANK_W-1:0];
    addr[SET_LSB +: SET_W] = set[SET_W-1:0];
    addr[TAG_LSB +: TAG_W] = tag[TAG_W-1:0];
    return addr;
  endfunction

  function line_data_t random_line();
    line_data_t value;
    for (int word = 0; word < LINE_W / 32; word++)
      value[word*32 +: 32] = $urandom;
    return value;
  endfunction

  function line_t line_of(logic [39:0] addr);
    return addr[ADDR_W-1:BANK_LSB];
  endfunction

  function line_data_t memory_value(logic [39:0] addr);
    return memory.read_line(line_of(addr));
  endfunction

  // the one value a new reader may see
  function line_data_t coherent(logic [39:0] addr);
    line_data_t value;
    if (!scoreboard.entry(line_of(addr)).settled_value($realtime, value))
      fail($sformatf("line %010h has no settled value", addr));
    return value;
  endfunction

  // core requests

  function l2_core_txn make(int port, logic [1:0] op, logic [39:0] addr, line_data_t data = '0);
    l2_core_txn txn;
    txn = new(port, op, addr, data);
    txn.id = next_id[port];
    next_id[port]++;
    return txn;
  endfunction

  function l2_core_txn send(int port, logic [1:0] op, logic [39:0] addr, line_data_t data = '0);
    l2_core_txn txn;
    txn = make(port, op, addr, data);
    core[port].push(txn);
    return txn;
  endfunction

  task wait_done(l2_core_txn txn);
    while (!txn.done)
      @(posedge ctrl.clk);
  endtask

  task wait_accepted(l2_core_txn txn);
    while (!txn.accepted && !txn.dropped)
      @(posedge ctrl.clk);
  endtask

  task read(int port, logic [39:0] addr, output l2_core_txn txn);
    txn = send(port, OP_READ, addr);
    wait_done(txn);
  endtask

  task write(int port, logic [39:0] addr, line_data_t data, output l2_core_txn txn);
    txn = send(port, OP_WRITE, addr, data);
    wait_done(txn);
  endtask

  task hint(int port, logic [39:0] addr);
    l2_core_txn txn;
    txn = send(port, OP_HINT, addr);
    wait_done(txn);
  endtask

  // READ whose data must be exactly the given line
  task expect_read(int port, logic [39:0] addr, line_data_t expected, string what,
                   output l2_core_txn txn);
    read(port, addr, txn);
    if (txn.read_data !== expected)
      fail($sformatf("%s: %s returned\n  %h\n  want %h", what, txn.describe(), txn.read_data, expected));
  endtask

  // fill a line with a chosen exclusive grant
  task preload(int port, logic [39:0] addr, bit excl);
    l2_core_txn txn;
    memory.line_excl[line_of(addr)] = int'(excl);
    read(port, addr, txn);
    memory.line_excl.delete(line_of(addr));
  endtask

  // snoops

  function l2_snoop_txn send_snoop(logic [1:0] op, logic [39:0] addr, bit write_after = 0);
    l2_snoop_txn snoop;
    snoop = new(op, addr);
    snoop.write_after = write_after;
    snoop.new_data = random_line();
    snooper.push(snoop);
    return snoop;
  endfunction

  task snoop(logic [1:0] op, logic [39:0] addr, bit write_after, output l2_snoop_txn txn);
    txn = send_snoop(op, addr, write_after);
    while (!txn.done)
      @(posedge ctrl.clk);
  endtask

  task expect_snoop(logic [1:0] op, logic [39:0] addr, bit hit, bit dirty, string what,
                    output l2_snoop_txn txn);
    snoop(op, addr, 0, txn);
    if (txn.hit !== hit || txn.dirty !== dirty)
      fail($sformatf("%s: %s answered hit %0d dirty %0d, want hit %0d dirty %0d", what, txn.describe(),
                     txn.hit, txn.dirty, hit, dirty));
  endtask

  // registers

  task apb_write(logic [11:0] addr, logic [31:0] data);
    bit err;
    apb.write(addr, data, err);
    if (err)
      fail($sformatf("APB write of %08h to %03h failed", data, addr));
  endtask

  task apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb.read(addr, data, err);
    if (err)
      fail($sformatf("APB read of %03h failed with pslverr (prdata %08h)", addr, data));
    if (addr[11:2] == REG_CFG_STATUS[11:2])
      check_cfg_status(data);
  endtask

  // A transfer starts only after a write or a reset, and CURRENT stays 0
  // until it is acknowledged.
  function void check_cfg_status(logic [31:0] status);
    if (status[31:2] != 0)
      fail($sformatf("CFG_STATUS reads %08h, with bits above CURRENT set", status));
    if (status[0] && status[1])
      fail($sformatf("CFG_STATUS reads %08h: CURRENT during a transfer", status));
  endfunction

  task apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, want %08h", what, addr, data, expected));
  endtask

  task wait_landed();
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      apb_read(REG_CFG_STATUS, status);
      if (status == 32'h2)
        return;
    end
    fail($sformatf("CFG_STATUS stayed %08h, the configuration never landed", status));
  endtask

  task configure(bit sleep_en, int tick, int limit, int wake_time);
    apb_write(REG_DECAY_TICK, tick);
    apb_write(REG_DECAY_LIMIT, limit);
    apb_write(REG_WAKE_TIME, wake_time);
    apb_write(REG_CTRL, 32'(sleep_en));
    wait_landed();
  endtask

  task bank_status(int bank, output logic [31:0] status);
    apb_read(REG_BANK_STATUS + 12'(8 * bank), status);
  endtask

  task wake_counters(output logic [31:0] demand, output logic [31:0] hint_count);
    apb_read(REG_WAKE_DEMAND, demand);
    apb_read(REG_WAKE_HINT, hint_count);
  endtask

  // poll until every subarray named in the mask sleeps
  task wait_asleep(int bank, logic [7:0] mask);
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      bank_status(bank, status);
      if ((status[7:0] & mask) == mask)
        return;
    end
    fail($sformatf("bank %0d subarrays %02h never went to sleep (status %08h)", bank, mask, status));
  endtask

  // random traffic over the pool

  function logic [1:0] random_op();
    int roll;
    roll = $urandom_range(99);
    if (roll < read_percent)
      return OP_READ;
    if (roll < read_percent + write_percent)
      return OP_WRITE;
    if (roll < read_percent + write_percent + hint_percent)
      return OP_HINT;
    return OP_RESERVED;
  endfunction

  function int open_on_port(int port);
    int count;
    count = core[port].pending.size() + (core[port].sending != null);
    foreach (scoreboard.open_core[i]) begin
      if (scoreboard.open_core[i].port == port)
        count++;
    end
    return count;
  endfunction

  task traffic(int port, int count);
    for (int n = 0; n < count && !stop_traffic; n++) begin
      logic [1:0] op;
      logic [39:0] addr;
      while (open_on_port(port) >= max_open)
        @(posedge ctrl.clk);
      op = random_op();
      addr = pool[$urandom_range(pool.size() - 1)];
      addr[BANK_LSB-1:0] = 6'($urandom);
      void'(send(port, op, addr, random_line()));
      cycles($urandom_range(request_gap));
    end
  endtask

  task snoop_traffic(int count, int gap);
    for (int n = 0; n < count && !stop_traffic; n++) begin
      logic [1:0] op;
      while (snooper.pending.size() > 2)
        @(posedge ctrl.clk);
      op = 2'($urandom);
      void'(send_snoop(op, pool[$urandom_range(pool.size() - 1)], 1'($urandom)));
      cycles($urandom_range(gap));
    end
  endtask

  // the first caller reports and ends the run
  task finish_run();
    if (finishing)
      return;
    finishing = 1;
    report();
    $finish;
  endtask

  function void report();
    $display("%0d cycles, %0d transfers, %0d core responses, %0d snoops, %0d fills, %0d write-backs",
             core[0].cycle, scoreboard.transfers, scoreboard.core_count, scoreboard.snoop_count,
             scoreboard.fill_count, scoreboard.writeback_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
  endfunction
endclass
