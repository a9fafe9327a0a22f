// Reset synchronizer that asserts with its input and releases on the second clock edge
module l2_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  // These two flops are the only ones with an asynchronous reset, so that the
  // reset can assert while the clock is stopped.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
