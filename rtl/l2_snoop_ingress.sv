// Snoop request ingress with a registered ready and routing by address
module l2_snoop_ingress
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,
  input  logic        open,

  // snoop request port
  input  logic        snp_req_valid,
  output logic        snp_req_ready,
  input  logic [1:0]  snp_req_op,
  input  logic [3:0]  snp_req_id,
  input  logic [39:0] snp_req_addr,

  // to the bank links
  output logic [7:0]  snoop_request,
  output logic [41:0] snoop_header,
  input  logic        snoop_taken
);

  logic        head_valid;
  logic [39:0] head;
  logic        skid_ready;

  // The registered ready is gated with a synchronized reset of its own, so
  // that it falls as soon as the reset asserts.
  assign snp_req_ready = skid_ready & port_reset_n;

  l2_skid_buffer #(
    .WIDTH(40)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .open(open),
    .in_valid(snp_req_valid),
    .in_ready(skid_ready),
    .in_data({snp_req_id, snp_req_op, snp_req_addr[ADDR_W-1:BANK_LSB]}),
    .out_valid(head_valid),
    .out_ready(snoop_taken),
    .out_data(head)
  );

  // the line's low bits are the bank
  assign snoop_header = {2'b00, head};
  assign snoop_request = head_valid ? (8'b1 << head[BANK_W-1:0]) : 8'd0;

endmodule
