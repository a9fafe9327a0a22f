// Decay tick and wake request of one bank.
// The bank keeps one request line to the top. At a grant it wakes the
// subarray that T1 waits for, else the lowest one with a hint request.
module l2_wake_ctrl
  import l2_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [15:0]     tick_interval,
  output logic            tick,

  input  logic [WAYS-1:0] demand,
  input  logic [WAYS-1:0] hint_request,
  output logic [WAYS-1:0] wake_start,

  output logic            wake_req,
  output logic            wake_class,
  input  logic            wake_grant
);

  // decay tick every tick_interval cycles, 0 acting as 1
  logic [15:0] tick_count;

  assign tick = (tick_count >= tick_interval - 16'd1) | (tick_interval == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= '0;
    else
      tick_count <= tick ? 16'd0 : tick_count + 16'd1;
  end

  // The grant goes straight into the sleep state and the request register,
  // one AND deep, with no input register of its own. One more flop would
  // leave a stale request on the line for a third cycle after the grant,
  // and the top ignores only two.
  logic [WAYS-1:0] demand_q;
  logic [WAYS-1:0] first_hint;
  logic [WAYS-1:0] remaining_demand;
  logic [WAYS-1:0] remaining_hint;

  assign first_hint = hint_request & ~(hint_request - 1'b1);
  assign wake_start = {WAYS{wake_grant}} & ((|demand_q) ? demand_q : first_hint);

  // the picked subarray leaves the request at once
  assign remaining_demand = demand & ~wake_start;
  assign remaining_hint = hint_request & ~wake_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_q <= '0;
      wake_req <= 1'b0;
      wake_class <= 1'b0;
    end else begin
      demand_q <= remaining_demand;
      wake_req <= (|remaining_demand) | (|remaining_hint);
      wake_class <= |remaining_demand;
    end
  end

endmodule
