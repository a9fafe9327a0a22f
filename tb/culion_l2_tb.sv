// Culion-L2 top-level testbench
module culion_l2_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_pkg::*;
  import l2_model_pkg::*;
  import l2_tb_pkg::*;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real pclk_ns;
  real watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.05;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 200.0;
  end

  // clocks
  logic clk;
  logic pclk;

  initial begin
    clk = 0;
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk drifts against clk (10.05 ns by default) and can be stopped low
  initial begin
    pclk = 0;
    #0.37;
    forever begin
      #(pclk_ns / 2.0);
      if (pclk)
        pclk = 0;
      else if (ctrl.pclk_run)
        pclk = 1;
    end
  end

  // interfaces
  l2_ctrl_if ctrl (.clk(clk), .pclk(pclk));
  l2_core_if core0 (.clk(clk));
  l2_core_if core1 (.clk(clk));
  l2_core_if core2 (.clk(clk));
  l2_core_if core3 (.clk(clk));
  l2_mem_if mem (.clk(clk));
  l2_snoop_if snp (.clk(clk));
  l2_apb_if apb (.pclk(pclk));

  initial begin
    ctrl.rst_n = 0;
    ctrl.presetn = 0;
    ctrl.pclk_run = 1;
    ctrl.scan_en = 0;
  end

  // scan_in has no effect in functional operation
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // scan_in toggles from an LFSR of its own. Drawing it with $urandom would
  // take values from the tests' random stream, and Verilator keeps that
  // process only where the design reads scan_in (a netlist with stitched
  // chains), so every later choice of a test would differ from RTL.
  logic [31:0] scan_lfsr;

  initial scan_lfsr = 32'h1;

  always @(posedge clk)
    scan_lfsr <= (scan_lfsr >> 1) ^ (scan_lfsr[0] ? 32'h8020_0003 : 32'h0);

  assign scan_in = SCAN_CHAINS'({scan_lfsr, {scan_lfsr[15:0], scan_lfsr[31:16]}, ~scan_lfsr});

  culion_l2 dut (
    .clk(clk),
    .rst_n(ctrl.rst_n),
    .scan_en(ctrl.scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .core0_req_valid(core0.pin_req_valid),
    .core0_req_ready(core0.req_ready),
    .core0_req_op(core0.pin_req_op),
    .core0_req_id(core0.pin_req_id),
    .core0_req_addr(core0.pin_req_addr),
    .core0_req_data(core0.pin_req_data),
    .core0_req_last(core0.pin_req_last),
    .core0_rsp_valid(core0.rsp_valid),
    .core0_rsp_ready(core0.pin_rsp_ready),
    .core0_rsp_id(core0.rsp_id),
    .core0_rsp_data(core0.rsp_data),
    .core0_rsp_last(core0.rsp_last),
    .core0_rsp_err(core0.rsp_err),

    .core1_req_valid(core1.pin_req_valid),
    .core1_req_ready(core1.req_ready),
    .core1_req_op(core1.pin_req_op),
    .core1_req_id(core1.pin_req_id),
    .core1_req_addr(core1.pin_req_addr),
    .core1_req_data(core1.pin_req_data),
    .core1_req_last(core1.pin_req_last),
    .core1_rsp_valid(core1.rsp_valid),
    .core1_rsp_ready(core1.pin_rsp_ready),
    .core1_rsp_id(core1.rsp_id),
    .core1_rsp_data(core1.rsp_data),
    .core1_rsp_last(core1.rsp_last),
    .core1_rsp_err(core1.rsp_err),

    .core2_req_valid(core2.pin_req_valid),
    .core2_req_ready(core2.req_ready),
    .core2_req_op(core2.pin_req_op),
    .core2_req_id(core2.pin_req_id),
    .core2_req_addr(core2.pin_req_addr),
    .core2_req_data(core2.pin_req_data),
    .core2_req_last(core2.pin_req_last),
    .core2_rsp_valid(core2.rsp_valid),
    .core2_rsp_ready(core2.pin_rsp_ready),
    .core2_rsp_id(core2.rsp_id),
    .core2_rsp_data(core2.rsp_data),
    .core2_rsp_last(core2.rsp_last),
    .core2_rsp_err(core2.rsp_err),

    .core3_req_valid(core3.pin_req_valid),
    .core3_req_ready(core3.req_ready),
    .core3_req_op(core3.pin_req_op),
    .core3_req_id(core3.pin_req_id),
    .core3_req_addr(core3.pin_req_addr),
    .core3_req_data(core3.pin_req_data),
    .core3_req_last(core3.pin_req_last),
    .core3_rsp_valid(core3.rsp_valid),
    .core3_rsp_ready(core3.pin_rsp_ready),
    .core3_rsp_id(core3.rsp_id),
    .core3_rsp_data(core3.rsp_data),
    .core3_rsp_last(core3.rsp_last),
    .core3_rsp_err(core3.rsp_err),

    .mem_req_valid(mem.req_valid),
    .mem_req_ready(mem.pin_req_ready),
    .mem_req_op(mem.req_op),
    .mem_req_id(mem.req_id),
    .mem_req_addr(mem.req_addr),
    .mem_req_data(mem.req_data),
    .mem_req_last(mem.req_last),
    .mem_rsp_valid(mem.pin_rsp_valid),
    .mem_rsp_ready(mem.rsp_ready),
    .mem_rsp_id(mem.pin_rsp_id),
    .mem_rsp_data(mem.pin_rsp_data),
    .mem_rsp_last(mem.pin_rsp_last),
    .mem_rsp_excl(mem.pin_rsp_excl),
    .mem_rsp_err(mem.pin_rsp_err),

    .snp_req_valid(snp.pin_req_valid),
    .snp_req_ready(snp.req_ready),
    .snp_req_op(snp.pin_req_op),
    .snp_req_id(snp.pin_req_id),
    .snp_req_addr(snp.pin_req_addr),
    .snp_rsp_valid(snp.rsp_valid),
    .snp_rsp_ready(snp.pin_rsp_ready),
    .snp_rsp_id(snp.rsp_id),
    .snp_rsp_hit(snp.rsp_hit),
    .snp_rsp_dirty(snp.rsp_dirty),
    .snp_rsp_err(snp.rsp_err),
    .snp_rsp_data(snp.rsp_data),
    .snp_rsp_last(snp.rsp_last),

    .pclk(pclk),
    .presetn(ctrl.presetn),
    .apb_psel(apb.pin_psel),
    .apb_penable(apb.pin_penable),
    .apb_pwrite(apb.pin_pwrite),
    .apb_paddr(apb.pin_paddr),
    .apb_pwdata(apb.pin_pwdata),
    .apb_prdata(apb.prdata),
    .apb_pready(apb.pready),
    .apb_pslverr(apb.pslverr)
  );

  // clk-side readies and valids, for the reset checks
  wire any_ready = core0.req_ready | core1.req_ready | core2.req_ready | core3.req_ready
                   | mem.rsp_ready | snp.req_ready;
  wire any_valid = core0.rsp_valid | core1.rsp_valid | core2.rsp_valid | core3.rsp_valid
                   | mem.req_valid | snp.rsp_valid;
  wire [12:0] controls = {core0.req_ready, core1.req_ready, core2.req_ready, core3.req_ready,
                          core0.rsp_valid, core1.rsp_valid, core2.rsp_valid, core3.rsp_valid,
                          mem.req_valid, mem.rsp_ready, snp.req_ready, snp.rsp_valid,
                          apb.pslverr};

  // Outputs are judged only once reset has reached the synchronizers.
  bit outputs_settled;

  initial begin
    outputs_settled = 0;
    repeat (8)
      @(posedge clk);
    outputs_settled = 1;
  end

  // readies fall with rst_n, valids at the next edge
  initial begin
    forever begin
      @(negedge ctrl.rst_n);
      #(period_ns * 0.05);
      if (outputs_settled && any_ready)
        fail("a clk-side ready stayed high after rst_n fell");
      @(posedge clk);
      #(period_ns * 0.05);
      if (outputs_settled && any_valid)
        fail("a clk-side valid stayed high past the first edge after rst_n fell");
    end
  end

  // No ready while rst_n is low. The first edge after the fall may still
  // see the old valids, so they are checked from the second edge on.
  int reset_edges;

  always @(posedge clk) begin
    if (outputs_settled && !ctrl.rst_n) begin
      if (any_ready)
        fail("a clk-side ready was high during reset");
      if (any_valid && reset_edges > 0)
        fail("a clk-side valid was high during reset");
    end
    if (!ctrl.rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  // no control output is unknown once reset has acted
  always @(posedge clk) begin
    if (outputs_settled && $isunknown(controls))
      fail($sformatf("a control output is unknown: %b", controls));
  end

  // The value of apb_pready means something only in the access phase, so
  // these checks look at it there alone. Its rise after presetn is checked
  // by the access that the bench holds across every release.
  wire apb_access = apb.pin_psel && apb.pin_penable;

  always @(posedge pclk) begin
    if (!ctrl.presetn && outputs_settled && apb_access && apb.pready)
      fail("an APB access completed while presetn was asserted");
    if (outputs_settled && apb_access && $isunknown(apb.pready))
      fail("apb_pready is unknown in an access phase");
    if (outputs_settled && apb_access && apb.pready === 1'b1 && !apb.pin_pwrite && $isunknown(apb.prdata))
      fail($sformatf("apb_prdata is unknown at the end of a read: %h", apb.prdata));
  end

  initial begin
    forever begin
      @(negedge ctrl.presetn);
      #(pclk_ns * 0.01);
      if (outputs_settled && apb_access && apb.pready)
        fail("apb_pready stayed high in an access phase after presetn fell");
    end
  end

  // pclk is stopped only while no APB transfer is in flight
  always @(negedge ctrl.pclk_run) begin
    if (apb.psel)
      fail("the bench stopped pclk during an APB transfer");
  end

  // test selection and run
  l2_env env;

  function automatic l2_env make_test(string name);
    case (name)
      "workload": begin
        l2_test_workload test;
        test = new();
        return test;
      end
      "latency": begin
        l2_test_latency test;
        test = new();
        return test;
      end
      "miss": begin
        l2_test_miss test;
        test = new();
        return test;
      end
      "snoop": begin
        l2_test_snoop test;
        test = new();
        return test;
      end
      "sleep": begin
        l2_test_sleep test;
        test = new();
        return test;
      end
      "hold": begin
        l2_test_hold test;
        test = new();
        return test;
      end
      "reset_core": begin
        l2_test_reset_core test;
        test = new();
        return test;
      end
      "reset_apb": begin
        l2_test_reset_apb test;
        test = new();
        return test;
      end
      "apb": begin
        l2_test_apb test;
        test = new();
        return test;
      end
      "parity": begin
        l2_test_parity test;
        test = new();
        return test;
      end
      "random": begin
        l2_test_random test;
        test = new();
        return test;
      end
      "status_reset": begin
        l2_test_status_reset test;
        test = new();
        return test;
      end
      "clear_reset": begin
        l2_test_clear_reset test;
        test = new();
        return test;
      end
      "first_decay": begin
        l2_test_first_decay test;
        test = new();
        return test;
      end
      "parity_wait": begin
        l2_test_parity_wait test;
        test = new();
        return test;
      end
      "pending_victims": begin
        l2_test_pending_victims test;
        test = new();
        return test;
      end
      "first_grant": begin
        l2_test_first_grant test;
        test = new();
        return test;
      end
      "status_behind_writeback": begin
        l2_test_status_behind_writeback test;
        test = new();
        return test;
      end
      "held_fill_beats": begin
        l2_test_held_fill_beats test;
        test = new();
        return test;
      end
      "snoop_every_bank": begin
        l2_test_snoop_every_bank test;
        test = new();
        return test;
      end
      default: return null;
    endcase
  endfunction

  // A run may name several tests (+test=latency,demand_first). Each test
  // after the first takes over the agents of the one before and starts from
  // a reset of both domains. The sign-off bench allows twelve runs, so
  // directed tests share runs with the older tests.
  function automatic void split_names(string names, ref string parts[$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        parts.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // the tests and every process they fork draw from this seed
  initial begin
    string names[$];
    #0;
    void'($urandom(seed));
    split_names(test_name, names);
    foreach (names[i]) begin
      l2_env test;
      test = make_test(names[i]);
      if (test == null) begin
        fail($sformatf("no test named %s", names[i]));
        if (env != null)
          env.finish_run();
        $finish;
      end
      $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", names[i], seed, period_ns, pclk_ns);
      if (env == null) begin
        test.attach(ctrl, core0, core1, core2, core3, mem, snp, apb, period_ns, pclk_ns, seed);
        env = test;
        env.run();
      end
      else begin
        test.run_after(env);
        env = test;
      end
    end
    env.finish_run();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    env.finish_run();
  end
endmodule
