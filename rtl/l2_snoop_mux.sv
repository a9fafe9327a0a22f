// Snoop response port. Banks take turns in round-robin order, and a bank
// holds the port until the last beat of its response, also across gaps
// between its beats. The port is driven from a skid buffer, so snp_rsp_ready
// stays next to the pins.
module l2_snoop_mux
  import l2_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // bank buffer heads
  input  logic [7:0]        head_valid,
  input  logic [7:0]        head_last,
  input  logic [7:0][3:0]   head_id,
  input  logic [7:0][2:0]   head_flags,
  input  logic [7:0][127:0] head_data,
  output logic [7:0]        pop,

  // snoop response port
  output logic              snp_rsp_valid,
  input  logic              snp_rsp_ready,
  output logic [3:0]        snp_rsp_id,
  output logic              snp_rsp_hit,
  output logic              snp_rsp_dirty,
  output logic              snp_rsp_err,
  output logic [127:0]      snp_rsp_data,
  output logic              snp_rsp_last
);

  logic [7:0]   allowed;
  logic [7:0]   pick;
  logic         locked;
  logic [7:0]   holder;
  logic         space;
  logic         taken;
  logic         beat_last;
  logic [3:0]   beat_id;
  logic [2:0]   beat_flags;
  logic [127:0] beat_data;

  // bank selection, held for a whole response
  assign allowed = locked ? (head_valid & holder) : head_valid;

  l2_rr_arbiter #(
    .N(8)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(allowed),
    .advance(taken & ~locked),
    .grant(pick)
  );

  assign pop = space ? pick : 8'd0;
  assign taken = |pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (taken) begin
      locked <= ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      holder <= pick;
    end
  end

  // beat mux
  always_comb begin
    beat_last = 1'b0;
    beat_id = '0;
    beat_flags = '0;
    beat_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_last = beat_last | (pick[bank] & head_last[bank]);
      beat_id = beat_id | ({4{pick[bank]}} & head_id[bank]);
      beat_flags = beat_flags | ({3{pick[bank]}} & head_flags[bank]);
      beat_data = beat_data | ({128{pick[bank]}} & head_data[bank]);
    end
  end

  // port register, flags {dirty, hit, err}
  l2_skid_buffer #(
    .WIDTH(136),
    .RESET_BITS(8)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .open(1'b1),
    .in_valid(taken),
    .in_ready(space),
    .in_data({beat_data, beat_id, beat_flags, beat_last}),
    .out_valid(snp_rsp_valid),
    .out_ready(snp_rsp_ready),
    .out_data({snp_rsp_data, snp_rsp_id, snp_rsp_dirty, snp_rsp_hit, snp_rsp_err, snp_rsp_last})
  );

endmodule
