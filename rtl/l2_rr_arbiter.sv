// Round-robin arbiter with a one-hot grant
module l2_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_winner;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  // Both candidates are found side by side and the choice comes last, which
  // keeps the grant a few gates deep.
  assign masked = request & after_winner;
  assign masked_first = masked & ~(masked - N'(1));
  assign request_first = request & ~(request - N'(1));
  assign grant = (|masked) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_winner <= '1;
    end else if (advance) begin
      after_winner <= ~(grant | (grant - N'(1)));
    end
  end

endmodule
