// Four-state reset check on the bank and top netlists
`timescale 1ns/1ps

// Report an output that holds X or Z, the first few times only.
`define KNOWN(signal) \
  if ($isunknown(signal)) begin \
    unknowns++; \
    if (unknowns <= 20) \
      $display("XCHECK unknown at %0.1f ns: %s = %b", $realtime, `"signal`", signal); \
  end

module xcheck_bank_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] scan_out;
  logic [1:0] in_credit;
  logic out_valid;
  logic [1:0] out_kind;
  logic out_last;
  logic [1:0] out_port;
  logic [3:0] out_id;
  logic [2:0] out_flags;
  logic [127:0] out_data;
  logic wake_req;
  logic wake_class;
  logic init_done;

  logic [2:0] credit_back = '0;
  logic grant = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    credit_back[0] <= out_valid & (out_kind == 2'd0 | out_kind == 2'd3);
    credit_back[1] <= out_valid & (out_kind == 2'd1);
    credit_back[2] <= out_valid & (out_kind == 2'd2);
    grant <= wake_req;
  end

  // scan held off, link idle, credits and grants returned a cycle later
  l2_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_class(2'd0),
    .in_last(1'b0),
    .in_info(4'd0),
    .in_header(42'd0),
    .in_data(128'd0),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_last(out_last),
    .out_port(out_port),
    .out_id(out_id),
    .out_flags(out_flags),
    .out_data(out_data),
    .out_credit(credit_back),
    .wake_req(wake_req),
    .wake_class(wake_class),
    .wake_grant(grant),
    .cfg_sleep_en(1'b1),
    .cfg_tick_interval(16'd4),
    .cfg_decay_limit(4'd2),
    .cfg_wake_time(6'd3),
    .cfg_inject(1'b0),
    .init_done(init_done)
  );

  int unknowns = 0;
  bit checking = 0;

  // every cycle from late in reset on
  always @(negedge clk) begin
    if (checking) begin
      `KNOWN(in_credit)
      `KNOWN(out_valid)
      `KNOWN(out_last)
      `KNOWN(wake_req)
      `KNOWN(wake_class)
      `KNOWN(init_done)
      if (out_valid === 1'b1) begin
        `KNOWN(out_kind)
        `KNOWN(out_port)
        `KNOWN(out_id)
        `KNOWN(out_flags)
      end
    end
  end

  // reset, then idle with sleep enabled
  initial begin
    repeat (4)
      @(posedge clk);
    checking = 1;
    repeat (8)
      @(posedge clk);
    rst_n = 1;
    repeat (200)
      @(posedge clk);
    if (unknowns)
      $error("XCHECK FAIL l2_bank: %0d unknown outputs after reset", unknowns);
    else if (init_done !== 1'b1)
      $error("XCHECK FAIL l2_bank: init_done is %b 200 cycles after reset", init_done);
    else
      $display("XCHECK PASS l2_bank: control outputs known for %0d cycles after reset", 200);
    $finish;
  end

endmodule

module xcheck_top_tb;

  import l2_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #5.025 pclk = ~pclk;

  // core ports
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [1:0] req_op [PORTS];
  logic [3:0] req_id [PORTS];
  logic [39:0] req_addr [PORTS];
  logic [127:0] req_data [PORTS];
  logic [PORTS-1:0] req_last = '0;
  logic [PORTS-1:0] rsp_valid;
  logic [3:0] rsp_id [PORTS];
  logic [127:0] rsp_data [PORTS];
  logic [PORTS-1:0] rsp_last;
  logic [PORTS-1:0] rsp_err;

  // memory side
  logic mem_req_valid;
  logic [1:0] mem_req_op;
  logic [4:0] mem_req_id;
  logic [39:0] mem_req_addr;
  logic [127:0] mem_req_data;
  logic mem_req_last;
  logic mem_rsp_valid = 0;
  logic mem_rsp_ready;
  logic [4:0] mem_rsp_id = '0;
  logic [127:0] mem_rsp_data = '0;
  logic mem_rsp_last = 0;
  logic mem_rsp_excl = 0;

  // snoop port
  logic snp_req_valid = 0;
  logic snp_req_ready;
  logic [39:0] snp_req_addr = '0;
  logic snp_rsp_valid;
  logic [3:0] snp_rsp_id;
  logic snp_rsp_hit;
  logic snp_rsp_dirty;
  logic snp_rsp_err;
  logic [127:0] snp_rsp_data;
  logic snp_rsp_last;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_op[port] = OP_READ;
      req_id[port] = 4'(port);
      req_addr[port] = '0;
      req_data[port] = '0;
    end
  end

  culion_l2 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_op(req_op[0]),
    .core0_req_id(req_id[0]),
    .core0_req_addr(req_addr[0]),
    .core0_req_data(req_data[0]),
    .core0_req_last(req_last[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(1'b1),
    .core0_rsp_id(rsp_id[0]),
    .core0_rsp_data(rsp_data[0]),
    .core0_rsp_last(rsp_last[0]),
    .core0_rsp_err(rsp_err[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_op(req_op[1]),
    .core1_req_id(req_id[1]),
    .core1_req_addr(req_addr[1]),
    .core1_req_data(req_data[1]),
    .core1_req_last(req_last[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(1'b1),
    .core1_rsp_id(rsp_id[1]),
    .core1_rsp_data(rsp_data[1]),
    .core1_rsp_last(rsp_last[1]),
    .core1_rsp_err(rsp_err[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_op(req_op[2]),
    .core2_req_id(req_id[2]),
    .core2_req_addr(req_addr[2]),
    .core2_req_data(req_data[2]),
    .core2_req_last(req_last[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(1'b1),
    .core2_rsp_id(rsp_id[2]),
    .core2_rsp_data(rsp_data[2]),
    .core2_rsp_last(rsp_last[2]),
    .core2_rsp_err(rsp_err[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_op(req_op[3]),
    .core3_req_id(req_id[3]),
    .core3_req_addr(req_addr[3]),
    .core3_req_data(req_data[3]),
    .core3_req_last(req_last[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(1'b1),
    .core3_rsp_id(rsp_id[3]),
    .core3_rsp_data(rsp_data[3]),
    .core3_rsp_last(rsp_last[3]),
    .core3_rsp_err(rsp_err[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_op(mem_req_op),
    .mem_req_id(mem_req_id),
    .mem_req_addr(mem_req_addr),
    .mem_req_data(mem_req_data),
    .mem_req_last(mem_req_last),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_last(mem_rsp_last),
    .mem_rsp_excl(mem_rsp_excl),
    .mem_rsp_err(1'b0),
    .snp_req_valid(snp_req_valid),
    .snp_req_ready(snp_req_ready),
    .snp_req_op(SNP_INVALID),
    .snp_req_id(4'd9),
    .snp_req_addr(snp_req_addr),
    .snp_rsp_valid(snp_rsp_valid),
    .snp_rsp_ready(1'b1),
    .snp_rsp_id(snp_rsp_id),
    .snp_rsp_hit(snp_rsp_hit),
    .snp_rsp_dirty(snp_rsp_dirty),
    .snp_rsp_err(snp_rsp_err),
    .snp_rsp_data(snp_rsp_data),
    .snp_rsp_last(snp_rsp_last),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int unknowns = 0;
  bit checking = 0;

  // every cycle from late in reset on; payload while it is valid
  always @(negedge clk) begin
    if (checking) begin
      `KNOWN(req_ready)
      `KNOWN(rsp_valid)
      `KNOWN(rsp_last)
      `KNOWN(rsp_err)
      `KNOWN(mem_req_valid)
      `KNOWN(mem_req_last)
      `KNOWN(mem_rsp_ready)
      `KNOWN(snp_req_ready)
      `KNOWN(snp_rsp_valid)
      `KNOWN(snp_rsp_last)
      `KNOWN(snp_rsp_err)
      `KNOWN(apb_pready)
      `KNOWN(apb_pslverr)
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port] === 1'b1) begin
          `KNOWN(rsp_id[port])
          `KNOWN(rsp_data[port])
        end
      end
      if (mem_req_valid === 1'b1) begin
        `KNOWN(mem_req_op)
        `KNOWN(mem_req_id)
        `KNOWN(mem_req_addr)
        `KNOWN(mem_req_data)
      end
      if (snp_rsp_valid === 1'b1) begin
        `KNOWN(snp_rsp_id)
        `KNOWN(snp_rsp_hit)
        `KNOWN(snp_rsp_dirty)
        `KNOWN(snp_rsp_data)
      end
      if (apb_pready === 1'b1) begin
        `KNOWN(apb_prdata)
      end
    end
  end

  // memory side: in order, four beats for a read, one for a write-back
  logic [4:0] answer_ids [$];
  logic [1:0] answer_ops [$];
  int answers = 0;

  always @(posedge clk) begin
    if (mem_req_valid === 1'b1 && mem_req_last === 1'b1) begin
      answer_ids.push_back(mem_req_id);
      answer_ops.push_back(mem_req_op);
    end
  end

  initial begin
    int beats;
    wait (checking);
    forever begin
      @(negedge clk);
      if (answer_ids.size() != 0) begin
        beats = (answer_ops[0] == MEM_WRITE_BACK) ? 1 : BEATS;
        repeat (4)
          @(negedge clk);
        for (int beat = 0; beat < beats; beat++) begin
          mem_rsp_valid = 1;
          mem_rsp_id = answer_ids[0];
          mem_rsp_excl = (answer_ops[0] == MEM_READ_UNIQUE);
          mem_rsp_data = {4{32'(answers * 4 + beat)}};
          mem_rsp_last = (beat == beats - 1);
          @(posedge clk);
          while (mem_rsp_ready !== 1'b1)
            @(posedge clk);
          @(negedge clk);
        end
        mem_rsp_valid = 0;
        mem_rsp_last = 0;
        void'(answer_ids.pop_front());
        void'(answer_ops.pop_front());
        answers++;
      end
    end
  end

  // core and snoop responses
  int responses = 0;
  int snoops = 0;

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rsp_valid[port] === 1'b1 && rsp_last[port] === 1'b1)
        responses++;
    end
    if (snp_rsp_valid === 1'b1 && snp_rsp_last === 1'b1)
      snoops++;
  end

  // one request of one beat, or four for a write
  task automatic request(int port, logic [1:0] op, logic [39:0] addr);
    int beats = (op == OP_WRITE) ? BEATS : 1;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      req_valid[port] = 1;
      req_op[port] = op;
      req_addr[port] = addr;
      req_data[port] = {4{addr[31:0] ^ 32'(beat)}};
      req_last[port] = (beat == beats - 1);
      @(posedge clk);
      while (req_ready[port] !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    req_valid[port] = 0;
    req_last[port] = 0;
  endtask

  task automatic apb_read(logic [11:0] addr);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Each port reads a line of its own bank twice (a miss, then a hit),
  // port 0 then writes its line, a snoop takes it back, and APB reads
  // the status register.
  initial begin
    repeat (30)
      @(posedge clk);
    checking = 1;
    repeat (10)
      @(posedge clk);
    rst_n = 1;
    presetn = 1;
    repeat (100)
      @(posedge clk);

    fork
      begin
        request(0, OP_READ, 40'h12_3456_0000);
        request(0, OP_READ, 40'h12_3456_0000);
      end
      begin
        request(1, OP_READ, 40'h12_3456_0040);
        request(1, OP_READ, 40'h12_3456_0040);
      end
      begin
        request(2, OP_READ, 40'h12_3456_0080);
        request(2, OP_READ, 40'h12_3456_0080);
      end
      begin
        request(3, OP_READ, 40'h12_3456_00c0);
        request(3, OP_READ, 40'h12_3456_00c0);
      end
      apb_read(REG_CFG_STATUS);
    join
    request(0, OP_WRITE, 40'h12_3456_0000);

    @(negedge clk);
    snp_req_valid = 1;
    snp_req_addr = 40'h12_3456_0000;
    @(posedge clk);
    while (snp_req_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    snp_req_valid = 0;

    repeat (200)
      @(posedge clk);
    if (unknowns)
      $error("XCHECK FAIL culion_l2: %0d unknown outputs after reset", unknowns);
    else if (responses != 2 * PORTS + 1 || snoops != 1)
      $error("XCHECK FAIL culion_l2: %0d core and %0d snoop responses, expected %0d and 1", responses, snoops,
             2 * PORTS + 1);
    else
      $display("XCHECK PASS culion_l2: control outputs known after reset, through %0d core and %0d snoop responses",
               responses, snoops);
    $finish;
  end

endmodule
