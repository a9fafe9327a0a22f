// Memory-side response input register. Fill beats always go straight onto
// their bank's link, which gives them first place and needs no credit, so one
// register stage with a registered ready is enough.
module l2_mem_ingress
  import l2_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,
  input  logic         open,

  // memory-side response port
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [4:0]   mem_rsp_id,
  input  logic [127:0] mem_rsp_data,
  input  logic         mem_rsp_last,
  input  logic         mem_rsp_excl,
  input  logic         mem_rsp_err,

  // to the bank links
  output logic [7:0]   fill_request,
  output logic         fill_last,
  output logic [3:0]   fill_info,
  output logic [127:0] fill_data
);

  logic       ready_q;
  logic       beat_valid;
  logic [4:0] beat_id;
  logic       beat_excl;
  logic       beat_err;

  // The registered ready is gated with the port reset so that it falls as
  // soon as the reset asserts.
  assign mem_rsp_ready = ready_q & port_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= open;
      beat_valid <= mem_rsp_valid & mem_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= mem_rsp_id;
    beat_excl <= mem_rsp_excl;
    beat_err <= mem_rsp_err;
    fill_last <= mem_rsp_last;
    fill_data <= mem_rsp_data;
  end

  // route by id, {bank, buffer}
  assign fill_request = beat_valid ? (8'b1 << beat_id[4:2]) : 8'd0;
  assign fill_info = {beat_id[1:0], beat_excl, beat_err};

endmodule
