// High from the first clock at which rst_n is seen low, for the bank's
// assertions alone: they judge the design once a reset has acted, since a
// simulation may start with rst_n high and every register at random, as a
// bank does behind the top's reset synchronizer. The register starts low
// in simulation by its declaration. Nothing but assertions reads it, so
// synthesis removes it.
module l2_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seen_q <= 1'b1;
  end

  assign seen = seen_q;

endmodule
