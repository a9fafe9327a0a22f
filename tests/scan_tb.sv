// Scan shift through every chain of the bank and top netlists
`timescale 1ns/1ps

// Shifts a pseudo-random pattern of its own into each chain, one bit a
// cycle, and learns each chain's length and inversion from the first known
// bit at its output: every flop starts unknown and the scan inputs stay
// unknown until the flush starts, so that bit is the first one shifted in. The rest of the pattern must then follow intact, inverted once
// for every flop, since the scan flops have only an inverting output.
module scan_flush #(
  parameter int CHAINS = 8,
  parameter string NAME = "l2_bank"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_FLOPS = 1000;
  localparam int PATTERN = 200;
  localparam int CYCLES = MAX_FLOPS + PATTERN + 1;

  logic history [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int flops;
  int total;
  int longest;
  int failures;
  bit miscounted;

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "SCAN no +flops= given: the count of scan flops in the netlist");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9e37_79b9);
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    scan_in = 'x;

    // sample each output before its next edge, then drive the next bit
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            invert[chain] = (cycle == 0) ? 1'b0 : scan_out[chain] ^ history[chain][0];
          end
        end else begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN chain %0d: bit %0d came out as %b", chain, cycle - length[chain], scan_out[chain]);
          end
        end

        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        history[chain][cycle] = lfsr[chain][0];
      end
      @(negedge clk);
    end

    // each chain between 1 and MAX_FLOPS flops, pattern intact
    total = 0;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_FLOPS || mismatches[chain] != 0 || compared[chain] < PATTERN
          || invert[chain] != length[chain][0]) begin
        failures++;
        $display("SCAN chain %0d FAIL: length %0d, %s, %0d of %0d bits wrong", chain, length[chain],
                 invert[chain] ? "inverted" : "not inverted", mismatches[chain], compared[chain]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits intact", chain, length[chain],
                 invert[chain] ? "inverted" : "not inverted", compared[chain]);
      end
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    miscounted = (total != flops);
    if (miscounted)
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, flops);

    if (failures || miscounted)
      $error("SCAN FAIL %s: %0d of %0d chains wrong, %0d of %0d flops on chains", NAME, failures, CHAINS, total, flops);
    else
      $display("SCAN PASS %s: %0d chains, %0d flops, longest %0d", NAME, CHAINS, total, longest);
    $finish;
  end

endmodule

module scan_bank_tb;

  logic clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  // shift mode, every other input held at 0
  l2_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_class(2'd0),
    .in_last(1'b0),
    .in_info(4'd0),
    .in_header(42'd0),
    .in_data(128'd0),
    .in_credit(),
    .out_valid(),
    .out_kind(),
    .out_last(),
    .out_port(),
    .out_id(),
    .out_flags(),
    .out_data(),
    .out_credit(3'b000),
    .wake_req(),
    .wake_class(),
    .wake_grant(1'b0),
    .cfg_sleep_en(1'b0),
    .cfg_tick_interval(16'd0),
    .cfg_decay_limit(4'd0),
    .cfg_wake_time(6'd0),
    .cfg_inject(1'b0),
    .init_done()
  );

  scan_flush #(.CHAINS(8), .NAME("l2_bank")) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module scan_top_tb;

  logic clk = 0;
  logic [81:0] scan_in;
  logic [81:0] scan_out;

  always #5 clk = ~clk;

  // shift mode, both clocks from the 100 MHz test clock, other inputs at 0
  culion_l2 dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core0_req_valid(1'b0),
    .core0_req_ready(),
    .core0_req_op(2'd0),
    .core0_req_id(4'd0),
    .core0_req_addr(40'd0),
    .core0_req_data(128'd0),
    .core0_req_last(1'b0),
    .core0_rsp_valid(),
    .core0_rsp_ready(1'b0),
    .core0_rsp_id(),
    .core0_rsp_data(),
    .core0_rsp_last(),
    .core0_rsp_err(),
    .core1_req_valid(1'b0),
    .core1_req_ready(),
    .core1_req_op(2'd0),
    .core1_req_id(4'd0),
    .core1_req_addr(40'd0),
    .core1_req_data(128'd0),
    .core1_req_last(1'b0),
    .core1_rsp_valid(),
    .core1_rsp_ready(1'b0),
    .core1_rsp_id(),
    .core1_rsp_data(),
    .core1_rsp_last(),
    .core1_rsp_err(),
    .core2_req_valid(1'b0),
    .core2_req_ready(),
    .core2_req_op(2'd0),
    .core2_req_id(4'd0),
    .core2_req_addr(40'd0),
    .core2_req_data(128'd0),
    .core2_req_last(1'b0),
    .core2_rsp_valid(),
    .core2_rsp_ready(1'b0),
    .core2_rsp_id(),
    .core2_rsp_data(),
    .core2_rsp_last(),
    .core2_rsp_err(),
    .core3_req_valid(1'b0),
    .core3_req_ready(),
    .core3_req_op(2'd0),
    .core3_req_id(4'd0),
    .core3_req_addr(40'd0),
    .core3_req_data(128'd0),
    .core3_req_last(1'b0),
    .core3_rsp_valid(),
    .core3_rsp_ready(1'b0),
    .core3_rsp_id(),
    .core3_rsp_data(),
    .core3_rsp_last(),
    .core3_rsp_err(),
    .mem_req_valid(),
    .mem_req_ready(1'b0),
    .mem_req_op(),
    .mem_req_id(),
    .mem_req_addr(),
    .mem_req_data(),
    .mem_req_last(),
    .mem_rsp_valid(1'b0),
    .mem_rsp_ready(),
    .mem_rsp_id(5'd0),
    .mem_rsp_data(128'd0),
    .mem_rsp_last(1'b0),
    .mem_rsp_excl(1'b0),
    .mem_rsp_err(1'b0),
    .snp_req_valid(1'b0),
    .snp_req_ready(),
    .snp_req_op(2'd0),
    .snp_req_id(4'd0),
    .snp_req_addr(40'd0),
    .snp_rsp_valid(),
    .snp_rsp_ready(1'b0),
    .snp_rsp_id(),
    .snp_rsp_hit(),
    .snp_rsp_dirty(),
    .snp_rsp_err(),
    .snp_rsp_data(),
    .snp_rsp_last(),
    .pclk(clk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  scan_flush #(.CHAINS(82), .NAME("culion_l2")) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
