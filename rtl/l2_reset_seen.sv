// Simulation only: high from the first clock at which rst_n is seen low.
// The bank's assertions judge the design once a reset has acted, since a
// simulation may start with rst_n high and every register at random, as a
// bank does behind the top's reset synchronizer. Synthesis never reads it.
module l2_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  initial seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seen <= 1'b1;
  end

endmodule
