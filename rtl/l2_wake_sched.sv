// Wake-token scheduler. Each bank has one registered request line with a
// class bit (1 demand, 0 hint). At most two banks are granted a cycle, in
// round-robin order over the banks whatever their class, and a granted bank's
// request is ignored for the two cycles in which its old value is still on the
// way back. Granted wakes are counted by class for the APB registers.
module l2_wake_sched
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // bank wake requests and grants
  input  logic [7:0]  wake_req,
  input  logic [7:0]  wake_class,
  output logic [7:0]  wake_grant,

  // granted wakes since reset
  output logic [31:0] demand_count,
  output logic [31:0] hint_count
);

  logic [7:0] request_q;
  logic [7:0] class_q;
  logic [7:0] grant_held;
  logic [7:0] eligible;
  logic [7:0] after_last;
  logic [7:0] first;
  logic [7:0] second;
  logic [7:0] grant;
  logic [7:0] last_grant;
  logic [1:0] demand_grants;
  logic [1:0] hint_grants;
  logic [1:0] demand_added;
  logic [1:0] hint_added;

  function automatic logic [7:0] lowest(input logic [7:0] vector);
    return vector & ~(vector - 8'd1);
  endfunction

  function automatic logic [7:0] next_in_turn(input logic [7:0] vector, input logic [7:0] mask);
    return (|(vector & mask)) ? lowest(vector & mask) : lowest(vector);
  endfunction

  // scheduler input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 8'd0;
      class_q <= 8'd0;
    end else begin
      request_q <= wake_req;
      class_q <= wake_class;
    end
  end

  // The request seen in the two cycles after a grant still predates it.
  assign eligible = request_q & ~wake_grant & ~grant_held;

  // arbitration, strict round-robin over the banks
  assign first = next_in_turn(eligible, after_last);
  assign second = next_in_turn(eligible & ~first, after_last);
  assign grant = first | second;
  assign last_grant = (|second) ? second : first;

  // granted classes
  assign demand_grants = 2'(|(first & class_q)) + 2'(|(second & class_q));
  assign hint_grants = 2'(|(first & ~class_q)) + 2'(|(second & ~class_q));

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_grant <= 8'd0;
      grant_held <= 8'd0;
      after_last <= 8'hff;
    end else begin
      wake_grant <= grant;
      grant_held <= wake_grant;
      if (|grant) begin
        after_last <= ~(last_grant | (last_grant - 8'd1));
      end
    end
  end

  // wake counters, one cycle behind the grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_added <= 2'd0;
      hint_added <= 2'd0;
      demand_count <= 32'd0;
      hint_count <= 32'd0;
    end else begin
      demand_added <= demand_grants;
      hint_added <= hint_grants;
      demand_count <= demand_count + 32'(demand_added);
      hint_count <= hint_count + 32'(hint_added);
    end
  end

  // Grant bound. A live request is passed over only by a decision that grants
  // two banks ahead of it in the rotation, and at most seven banks are ahead,
  // so it is granted by its fourth decision. Counted from the bank's request
  // register that is 6 edges to the grant at the bank, and 3 with no other
  // wake pending.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bound
    assert property (@(posedge clk) disable iff (!rst_n)
      wake_grant[bank] || !($past(eligible[bank], 4) && !$past(wake_grant[bank], 3)
                            && !$past(wake_grant[bank], 2) && !$past(wake_grant[bank], 1)));

    assert property (@(posedge clk) disable iff (!rst_n)
      wake_grant[bank] || ($past(eligible) != (8'd1 << bank)));
  end

endmodule
