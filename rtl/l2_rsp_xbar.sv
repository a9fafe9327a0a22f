// Response crossbar of one core port. It picks among the banks whose core
// buffer head is a response for this port, in round-robin order, and holds the
// winning bank until the last beat of its response, so the beats of one line
// are never interleaved with another on the port.
module l2_rsp_xbar
  import l2_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,

  // bank buffer heads
  input  logic [7:0]        head_valid,
  input  logic [7:0]        head_status,
  input  logic [7:0][1:0]   head_port,
  input  logic [7:0]        head_last,
  input  logic [7:0][3:0]   head_id,
  input  logic [7:0]        head_error,
  input  logic [7:0][127:0] head_data,
  output logic [7:0]        pop,

  // to the port output stage
  input  logic              space,
  output logic              beat_valid,
  output logic [3:0]        beat_id,
  output logic              beat_last,
  output logic              beat_error,
  output logic [127:0]      beat_data
);

  logic [7:0] request;
  logic [7:0] allowed;
  logic [7:0] pick;
  logic       locked;
  logic [7:0] holder;
  logic       taken;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank] = head_valid[bank] & ~head_status[bank] & (head_port[bank] == PORT);
    end
  end

  // bank selection, held for a whole response
  assign allowed = locked ? (request & holder) : request;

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
    beat_id = '0;
    beat_last = 1'b0;
    beat_error = 1'b0;
    beat_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_id = beat_id | ({4{pick[bank]}} & head_id[bank]);
      beat_last = beat_last | (pick[bank] & head_last[bank]);
      beat_error = beat_error | (pick[bank] & head_error[bank]);
      beat_data = beat_data | ({128{pick[bank]}} & head_data[bank]);
    end
  end

  assign beat_valid = |pick;

endmodule
