// Sleep controller of one data subarray.
// An idle count, cleared by every access, grows at each decay tick that
// follows a tick interval without access. At the programmed limit the
// subarray sleeps unless it is in use. A wake grant makes it waking, and it
// is awake again after the programmed wake time.
module l2_sleep_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tick,
  input  logic       access,
  input  logic       scheduled,
  input  logic       busy,
  input  logic       named,
  input  logic       hint_hit,
  input  logic       wake_start,

  input  logic       sleep_enable,
  input  logic [3:0] decay_limit,
  input  logic [5:0] wake_time,

  output logic       sleeping,
  output logic       waking,
  output logic       hint_pending,
  output logic       hint_request,
  output logic       clock_enable
);

  logic [3:0] idle_count;
  logic       accessed;
  logic [5:0] wake_count;
  logic       idle_reached;
  logic       sleep_allowed;
  logic       start_waking;

  assign idle_reached = idle_count >= decay_limit;

  // sleep entry, without hint_pending in this revision
  assign sleep_allowed = sleep_enable & idle_reached & ~scheduled & ~busy & ~named;

  assign start_waking = wake_start & sleeping;

  // decay count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      accessed <= 1'b0;
    end else if (access | start_waking) begin
      idle_count <= '0;
      accessed <= access;
    end else if (tick) begin
      accessed <= 1'b0;
      if (~accessed & (idle_count != 4'hf))
        idle_count <= idle_count + 4'd1;
    end
  end

  // awake, sleeping, waking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleeping <= 1'b0;
      waking <= 1'b0;
      wake_count <= '0;
    end else if (start_waking) begin
      sleeping <= 1'b0;
      waking <= wake_time != 6'd0;
      wake_count <= wake_time;
    end else if (waking) begin
      waking <= wake_count != 6'd1;
      wake_count <= wake_count - 6'd1;
    end else if (~sleeping & sleep_allowed) begin
      sleeping <= 1'b1;
    end
  end

  // hint flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_pending <= 1'b0;
      hint_request <= 1'b0;
    end else begin
      hint_pending <= hint_hit | (hint_pending & ~access);
      hint_request <= (hint_hit | hint_request) & sleeping & ~start_waking;
    end
  end

  assign clock_enable = ~sleeping;

endmodule
