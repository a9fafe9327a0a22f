// Every way that an unread eviction buffer names is also named by a fill
// buffer, and a snoop is never parked
module named_ways_check
  import l2_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               reset_n,

  // line buffers
  input  logic [WAYS-1:0]                    named_ways,
  input  logic [FILL_BUFFERS-1:0]            fill_valid,
  input  logic [FILL_BUFFERS-1:0]            fill_installing,
  input  logic [FILL_BUFFERS-1:0][WAYS-1:0]  fill_way,
  input  logic [EVICT_BUFFERS-1:0]           evict_valid,
  input  logic [EVICT_BUFFERS-1:0]           evict_reading,
  input  logic [EVICT_BUFFERS-1:0]           evict_read_done,
  input  logic [EVICT_BUFFERS-1:0][WAYS-1:0] evict_way,
  input  logic                               evict_alloc,

  // T1
  input  logic                               t1_valid,
  input  logic                               t1_evict,
  input  logic                               t1_install,
  input  logic                               t1_replay,
  input  logic                               t1_snoop,
  input  logic                               t1_core,
  input  logic                               t1_buffer,

  // data stage
  input  logic                               busy,
  input  logic [1:0]                         beat,
  input  logic                               capture,
  input  logic                               source_fill,
  input  logic                               buffer,
  input  logic                               capture_valid,
  input  logic                               capture_buffer,
  input  logic [1:0]                         capture_beat,

  // snoop outcome in T1
  input  logic                               snoop_park,
  input  logic                               t1_done,
  input  logic                               wait_line,
  input  logic                               recheck
);

  // start from reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  formal_assume u_reset_first (.enable(first), .holds(~rst_n));

  // The bank registers rst_n once, so its own reset acts one cycle later.
  // Properties hold from the cycle after reset_n was low.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      armed <= 1'b1;
  end

  // fill buffer taken together with each eviction buffer
  logic [EVICT_BUFFERS-1:0] partner;

  always_ff @(posedge clk) begin
    if (reset_n & evict_alloc)
      partner[evict_valid[0]] <= fill_valid[0];
  end

  // the eviction term of named_ways and the fill term alone
  logic [WAYS-1:0]          fill_term;
  logic [WAYS-1:0]          evict_term;
  logic [EVICT_BUFFERS-1:0] unread;

  always_comb begin
    fill_term = '0;
    evict_term = '0;
    for (int index = 0; index < FILL_BUFFERS; index++)
      fill_term = fill_term | (fill_way[index] & {WAYS{fill_valid[index]}});
    for (int index = 0; index < EVICT_BUFFERS; index++) begin
      unread[index] = evict_valid[index] & ~evict_read_done[index];
      evict_term = evict_term | (evict_way[index] & {WAYS{unread[index]}});
    end
  end

  // goal
  formal_assert u_covered (.enable(armed), .holds((evict_term & ~fill_term) == '0));
  formal_assert u_named (.enable(armed), .holds(named_ways == fill_term));

  // pipeline
  logic [4:0] t1_kind;

  assign t1_kind = {t1_evict, t1_install, t1_replay, t1_snoop, t1_core};

  formal_assert u_t1_kind (.enable(armed), .holds((t1_kind & (t1_kind - 5'd1)) == '0));
  formal_assert u_t1_idle_stage (.enable(armed), .holds(~(t1_valid & busy)));
  formal_assert u_busy_beat (.enable(armed & busy), .holds(beat != 2'd0));

  // fill buffers: installing exactly while the data stage writes the line
  for (genvar index = 0; index < FILL_BUFFERS; index++) begin : g_fill
    formal_assert u_installing (.enable(armed),
      .holds(fill_installing[index] == (busy & source_fill & (buffer == index))));
  end

  formal_assert u_t1_install (.enable(armed & t1_valid & t1_install),
    .holds(fill_valid[t1_buffer] & ~fill_installing[t1_buffer]));

  // eviction buffers
  for (genvar index = 0; index < EVICT_BUFFERS; index++) begin : g_evict
    formal_assert u_read_place (.enable(armed & evict_reading[index] & ~evict_read_done[index]),
      .holds(busy & capture & (buffer == index) | ~busy & capture_valid & (capture_buffer == index)));
    formal_assert u_no_install (.enable(armed & evict_valid[index] & ~evict_reading[index]),
      .holds(~(t1_valid & t1_install) & ~(busy & source_fill)));
    formal_assert u_partner (.enable(armed & unread[index]),
      .holds(fill_valid[partner[index]] & ~fill_installing[partner[index]]
             & (fill_way[partner[index]] == evict_way[index])));
  end

  // second goal: the snoop park never fires
  formal_assert u_no_park (.enable(armed), .holds(~snoop_park));

  // a request other than a victim read is in T1 only once every valid
  // eviction buffer has started its read
  for (genvar index = 0; index < EVICT_BUFFERS; index++) begin : g_started
    formal_assert u_started (.enable(armed & t1_valid & ~t1_evict & evict_valid[index]),
      .holds(evict_reading[index]));
  end

  // a capture with the stage idle is the last beat
  formal_assert u_last_capture (.enable(armed & ~busy & capture_valid), .holds(capture_beat == 2'd3));

  // reachable: a snoop in T1 finds its line in an unread eviction buffer
  formal_cover u_snoop_waits (.holds(armed & reset_n & t1_done & t1_snoop & wait_line));

  // reachable cases: a victim waits for its read, and an install of its
  // partner reaches T1 in the cycle of the victim's last capture
  formal_cover u_victim_waits (.holds(armed & reset_n & (|unread) & (named_ways != '0)));
  formal_cover u_install_behind_read (.holds(armed & reset_n & t1_valid & t1_install
    & unread[capture_buffer] & capture_valid & (partner[capture_buffer] == t1_buffer)));

endmodule

bind l2_bank named_ways_check u_named_ways_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .reset_n         (reset_n),
  .named_ways      (named_ways),
  .fill_valid      (u_line_buffers.fill_valid),
  .fill_installing (u_line_buffers.fill_installing),
  .fill_way        (u_line_buffers.fill_way),
  .evict_valid     (u_line_buffers.evict_valid),
  .evict_reading   (u_line_buffers.evict_reading),
  .evict_read_done (u_line_buffers.evict_read_done),
  .evict_way       (u_line_buffers.evict_way),
  .evict_alloc     (evict_alloc),
  .t1_valid        (u_tag_pipe.t1_valid),
  .t1_evict        (u_tag_pipe.t1_evict),
  .t1_install      (u_tag_pipe.t1_install),
  .t1_replay       (u_tag_pipe.t1_replay),
  .t1_snoop        (u_tag_pipe.t1_snoop),
  .t1_core         (u_tag_pipe.t1_core),
  .t1_buffer       (u_tag_pipe.t1_buffer),
  .busy            (u_data_stage.busy),
  .beat            (u_data_stage.beat),
  .capture         (u_data_stage.capture),
  .source_fill     (u_data_stage.source_fill),
  .buffer          (u_data_stage.buffer),
  .capture_valid   (u_data_stage.capture_valid),
  .capture_buffer  (u_data_stage.capture_buffer),
  .capture_beat    (u_data_stage.capture_beat),
  .snoop_park      (snoop_park),
  .t1_done         (u_tag_pipe.t1_done),
  .wait_line       (u_tag_pipe.wait_line),
  .recheck         (u_tag_pipe.recheck)
);
