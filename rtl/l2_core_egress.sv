// Core port response output. A skid buffer drives the pins, so the port ready
// only steers its output register and the crossbar sees a registered space flag.
module l2_core_egress (
  input  logic         clk,
  input  logic         rst_n,

  // from the response crossbar
  input  logic         beat_valid,
  input  logic [3:0]   beat_id,
  input  logic         beat_last,
  input  logic         beat_error,
  input  logic [127:0] beat_data,
  output logic         space,

  // core port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_id,
  output logic [127:0] rsp_data,
  output logic         rsp_last,
  output logic         rsp_err
);

  l2_skid_buffer #(
    .WIDTH(134),
    .RESET_BITS(6)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .open(1'b1),
    .in_valid(beat_valid),
    .in_ready(space),
    .in_data({beat_data, beat_id, beat_last, beat_error}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data({rsp_data, rsp_id, rsp_last, rsp_err})
  );

endmodule
