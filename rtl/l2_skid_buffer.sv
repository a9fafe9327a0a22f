// Two-entry skid buffer with a registered ready
module l2_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [WIDTH-1:0] next_data;
  logic             accept;
  logic             advance;
  logic             spare_next;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;
  assign spare_next = (spare_valid | accept) & ~advance;
  assign next_data = spare_valid ? spare_data : in_data;

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      in_ready <= open & ~spare_next;
    end
  end

  // payload, with the low RESET_BITS of the output cleared by the reset
  if (RESET_BITS > 0) begin : g_known
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[RESET_BITS-1:0] <= '0;
      end else if (advance) begin
        out_data[RESET_BITS-1:0] <= next_data[RESET_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data[WIDTH-1:RESET_BITS] <= next_data[WIDTH-1:RESET_BITS];
    end
    // An empty spare register follows the input, so that its enable does not
    // wait for out_ready.
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
