// Fill and eviction line buffers of one bank.
// A fill buffer is taken by a miss, sends its read, collects four beats and
// is freed once the data stage has written its last beat into the victim way.
// An eviction buffer is taken with a dirty victim, gets the victim's beats
// from the data stage, sends the write-back and is freed by its acknowledge.
// Once it holds all four beats it answers the first snoop of its line, and
// is then marked so that later snoops miss until the acknowledge.
module l2_line_buffers
  import l2_pkg::*;
#(
  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // staged memory responses
  input  logic                                      stage_valid,
  input  logic [1:0]                                stage_class,
  input  logic [3:0]                                stage_info,
  input  logic [DATA_W-1:0]                         stage_data,

  // T0 compare and the state that T1 masks it with
  input  logic [LINE_ADDR_W-1:0]                    compare_line,
  output logic [FILL_BUFFERS-1:0]                   fill_equal,
  output logic [FILL_BUFFERS-1:0]                   fill_set_equal,
  output logic [EVICT_BUFFERS-1:0]                  evict_equal,
  output logic [FILL_BUFFERS-1:0]                   fill_open,
  output logic [FILL_BUFFERS-1:0]                   fill_started,
  output logic [EVICT_BUFFERS-1:0]                  evict_valid,
  output logic [EVICT_BUFFERS-1:0]                  evict_read_done,
  output logic [EVICT_BUFFERS-1:0]                  evict_answered,

  // T0 candidates
  output logic [EVICT_BUFFERS-1:0]                  evict_read_valid,
  output logic [EVICT_BUFFERS-1:0][LINE_ADDR_W-1:0] evict_line,
  output logic [EVICT_BUFFERS-1:0][WAYS-1:0]        evict_way,
  output logic [FILL_BUFFERS-1:0]                   fill_ready,
  output logic [FILL_BUFFERS-1:0][LINE_ADDR_W-1:0]  fill_line,
  output logic [FILL_BUFFERS-1:0][WAYS-1:0]         fill_way,
  output logic [FILL_BUFFERS-1:0]                   fill_exclusive,
  output logic [FILL_BUFFERS-1:0]                   fill_dropped,
  output logic [FILL_BUFFERS-1:0]                   fill_error,

  // T1
  output logic                                      fill_free,
  output logic                                      evict_free,
  input  logic                                      fill_alloc,
  input  logic [1:0]                                fill_alloc_op,
  input  logic [LINE_ADDR_W-1:0]                    fill_alloc_line,
  input  logic [WAYS-1:0]                           fill_alloc_way,
  input  logic                                      evict_alloc,
  input  logic [LINE_ADDR_W-1:0]                    evict_alloc_line,
  input  logic [WAYS-1:0]                           evict_alloc_way,
  input  logic                                      install_accept,
  input  logic [FILL_BUFFERS-1:0]                   fill_snooped,
  input  logic                                      fill_snoop_invalid,
  input  logic                                      evict_read_start,
  input  logic                                      evict_answer_start,
  input  logic                                      buffer_index,

  // data stage
  input  logic                                      fill_read_index,
  input  logic [1:0]                                fill_read_beat,
  output logic [DATA_W-1:0]                         fill_read_data,
  input  logic                                      capture_valid,
  input  logic                                      capture_buffer,
  input  logic [1:0]                                capture_beat,
  input  logic [DATA_W-1:0]                         capture_data,
  output logic [DATA_W-1:0]                         answer_data,
  input  logic                                      install_done,
  input  logic                                      install_index,

  // outbound requests
  output logic [FILL_BUFFERS-1:0]                   fill_request,
  output logic [FILL_BUFFERS-1:0][1:0]              fill_op,
  input  logic [FILL_BUFFERS-1:0]                   fill_sent,
  output logic [EVICT_BUFFERS-1:0]                  evict_request,
  input  logic [EVICT_BUFFERS-1:0]                  evict_sent,
  input  logic                                      evict_data_index,
  input  logic [1:0]                                evict_data_beat,
  output logic [DATA_W-1:0]                         evict_beat_data,

  output logic                                      evict_freed,
  output logic                                      evict_read_end,
  output logic [WAYS-1:0]                           named_ways
);

  // assertions judge the design once a reset has acted
  logic reset_seen;

  l2_reset_seen u_reset_seen (.clk, .rst_n, .seen(reset_seen));

  localparam int LINE_SET_LSB = SET_LSB - BANK_LSB;

  logic response;

  assign response = stage_valid & (stage_class == IN_FILL);

  // fill buffers
  logic [FILL_BUFFERS-1:0]                         fill_valid;
  logic [FILL_BUFFERS-1:0]                         fill_requested;
  logic [FILL_BUFFERS-1:0]                         fill_installing;
  logic [FILL_BUFFERS-1:0][2:0]                    fill_beats;
  logic [FILL_BUFFERS-1:0][BEATS-1:0][DATA_W-1:0]  fill_data;
  logic                                            fill_alloc_index;

  assign fill_free = ~&fill_valid;
  assign fill_alloc_index = fill_valid[0];

  for (genvar buffer = 0; buffer < FILL_BUFFERS; buffer++) begin : g_fill
    logic take;
    logic beat_here;

    assign take = fill_alloc & (fill_alloc_index == buffer);
    assign beat_here = response & (stage_info[3:2] == buffer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[buffer] <= 1'b0;
        fill_requested[buffer] <= 1'b0;
        fill_installing[buffer] <= 1'b0;
        fill_beats[buffer] <= 3'd0;
      end else if (install_done & (install_index == buffer)) begin
        fill_valid[buffer] <= 1'b0;
        fill_requested[buffer] <= 1'b0;
        fill_installing[buffer] <= 1'b0;
        fill_beats[buffer] <= 3'd0;
      end else begin
        if (take)
          fill_valid[buffer] <= 1'b1;
        if (fill_sent[buffer])
          fill_requested[buffer] <= 1'b1;
        if (install_accept & (buffer_index == buffer))
          fill_installing[buffer] <= 1'b1;
        if (beat_here)
          fill_beats[buffer] <= fill_beats[buffer] + 3'd1;
      end
    end

    // the fields of a free buffer follow T1, so that only the valid bit
    // waits for the decision
    always_ff @(posedge clk) begin
      if (~fill_valid[buffer]) begin
        fill_op[buffer] <= fill_alloc_op;
        fill_line[buffer] <= fill_alloc_line;
        fill_way[buffer] <= fill_alloc_way;
      end
      if (beat_here & (fill_beats[buffer] == 3'd0)) begin
        fill_exclusive[buffer] <= stage_info[1];
        fill_error[buffer] <= stage_info[0];
      end
      if (fill_snooped[buffer])
        fill_exclusive[buffer] <= 1'b0;
    end

    // a snoop answered from a started fill leaves the line S or I
    always_ff @(posedge clk) begin
      if (~fill_valid[buffer])
        fill_dropped[buffer] <= 1'b0;
      else if (fill_snooped[buffer] & fill_snoop_invalid)
        fill_dropped[buffer] <= 1'b1;
    end

    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      always_ff @(posedge clk) begin
        if (beat_here & (fill_beats[buffer][1:0] == beat))
          fill_data[buffer][beat] <= stage_data;
      end
    end

    assign fill_ready[buffer] = fill_valid[buffer] & fill_beats[buffer][2] & ~fill_installing[buffer];
    assign fill_request[buffer] = fill_valid[buffer] & ~fill_requested[buffer];
  end

  assign fill_read_data = fill_data[fill_read_index][fill_read_beat];

  // eviction buffers
  logic [EVICT_BUFFERS-1:0]                        evict_reading;
  logic [EVICT_BUFFERS-1:0]                        evict_done_sending;
  logic [EVICT_BUFFERS-1:0][BEATS-1:0][DATA_W-1:0] evict_data;
  logic [EVICT_BUFFERS-1:0]                        evict_acknowledge;
  logic                                            evict_alloc_index;

  assign evict_free = ~&evict_valid;
  assign evict_alloc_index = evict_valid[0];

  for (genvar buffer = 0; buffer < EVICT_BUFFERS; buffer++) begin : g_evict
    logic take;

    assign take = evict_alloc & (evict_alloc_index == buffer);
    assign evict_acknowledge[buffer] = response & (stage_info[3:2] == 2'(FILL_BUFFERS + buffer));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        evict_valid[buffer] <= 1'b0;
        evict_reading[buffer] <= 1'b0;
        evict_read_done[buffer] <= 1'b0;
        evict_done_sending[buffer] <= 1'b0;
        evict_answered[buffer] <= 1'b0;
      end else if (evict_acknowledge[buffer]) begin
        evict_valid[buffer] <= 1'b0;
        evict_reading[buffer] <= 1'b0;
        evict_read_done[buffer] <= 1'b0;
        evict_done_sending[buffer] <= 1'b0;
        evict_answered[buffer] <= 1'b0;
      end else begin
        if (take)
          evict_valid[buffer] <= 1'b1;
        if (evict_read_start & (buffer_index == buffer))
          evict_reading[buffer] <= 1'b1;
        if (capture_valid & (capture_buffer == buffer) & (capture_beat == 2'd3))
          evict_read_done[buffer] <= 1'b1;
        if (evict_sent[buffer])
          evict_done_sending[buffer] <= 1'b1;
        if (evict_answer_start & (buffer_index == buffer))
          evict_answered[buffer] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (~evict_valid[buffer]) begin
        evict_line[buffer] <= evict_alloc_line;
        evict_way[buffer] <= evict_alloc_way;
      end
    end

    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      always_ff @(posedge clk) begin
        if (capture_valid & (capture_buffer == buffer) & (capture_beat == beat))
          evict_data[buffer][beat] <= capture_data;
      end
    end

    assign evict_read_valid[buffer] = evict_valid[buffer] & ~evict_reading[buffer];
    assign evict_request[buffer] = evict_read_done[buffer] & ~evict_done_sending[buffer] & evict_valid[buffer];
  end

  assign evict_beat_data = evict_data[evict_data_index][evict_data_beat];
  assign evict_freed = |evict_acknowledge;
  assign evict_read_end = capture_valid & (capture_beat == 2'd3);

  // second read port for snoop answers, which may interleave with the
  // write-back of the same buffer
  assign answer_data = evict_data[capture_buffer][capture_beat];

  // a buffer answers once, and only with all its beats
  always_ff @(posedge clk) begin
    if (rst_n & reset_seen & evict_answer_start)
      assert (evict_valid[buffer_index] & evict_read_done[buffer_index] & ~evict_answered[buffer_index]);
  end

  // line compare for T0
  for (genvar buffer = 0; buffer < FILL_BUFFERS; buffer++) begin : g_fill_compare
    assign fill_equal[buffer] = fill_line[buffer] == compare_line;
    assign fill_set_equal[buffer] = fill_line[buffer][LINE_SET_LSB +: SET_W] == compare_line[LINE_SET_LSB +: SET_W];
    assign fill_open[buffer] = fill_valid[buffer] & ~fill_installing[buffer];
    assign fill_started[buffer] = fill_beats[buffer] != 3'd0;
  end

  for (genvar buffer = 0; buffer < EVICT_BUFFERS; buffer++) begin : g_evict_compare
    assign evict_equal[buffer] = evict_line[buffer] == compare_line;
  end

  // subarrays that must stay awake for a buffer
  always_comb begin
    named_ways = '0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      named_ways = named_ways | (fill_way[buffer] & {WAYS{fill_valid[buffer]}});
    end
    for (int buffer = 0; buffer < EVICT_BUFFERS; buffer++) begin
      named_ways = named_ways | (evict_way[buffer] & {WAYS{evict_valid[buffer] & ~evict_read_done[buffer]}});
    end
  end

endmodule
