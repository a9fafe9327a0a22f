// Bank partition of Culion-L2: 32 KB in eight ways, with its link to the top.
// Requests enter the input buffers, pass the tag pipeline, and are served by
// the data stage or wait in the hold queue and the line buffers. Every port
// is registered at the bank edge, and the reset is registered once here.
module l2_bank
  import l2_pkg::*;
#(
  parameter int HOLD_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // inbound link from the top
  input  logic         in_valid,
  input  logic [1:0]   in_class,
  input  logic         in_last,
  input  logic [3:0]   in_info,
  input  logic [41:0]  in_header,
  input  logic [127:0] in_data,
  output logic [1:0]   in_credit,

  // outbound link to the top
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic [1:0]   out_port,
  output logic [3:0]   out_id,
  output logic [2:0]   out_flags,
  output logic [127:0] out_data,
  input  logic [2:0]   out_credit,

  // wake token
  output logic         wake_req,
  output logic         wake_class,
  input  logic         wake_grant,

  // configuration, static between transfers
  input  logic         cfg_sleep_en,
  input  logic [15:0]  cfg_tick_interval,
  input  logic [3:0]   cfg_decay_limit,
  input  logic [5:0]   cfg_wake_time,
  input  logic         cfg_inject,

  output logic         init_done
);

  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB;

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset and configuration registers
  logic        reset_n;
  logic        sleep_enable;
  logic [15:0] tick_interval;
  logic [3:0]  decay_limit;
  logic [5:0]  wake_time;
  logic        inject;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sleep_enable <= 1'b0;
      tick_interval <= RESET_DECAY_TICK;
      decay_limit <= RESET_DECAY_LIMIT;
      wake_time <= RESET_WAKE_TIME;
      inject <= 1'b0;
    end else begin
      sleep_enable <= cfg_sleep_en;
      tick_interval <= cfg_tick_interval;
      decay_limit <= cfg_decay_limit;
      wake_time <= cfg_wake_time;
      inject <= cfg_inject;
    end
  end

  // input buffers
  logic                   clearing;
  logic                   stage_valid;
  logic [1:0]             stage_class;
  logic [3:0]             stage_info;
  logic [DATA_W-1:0]      stage_data;
  logic                   core_valid;
  logic                   core_entry;
  logic [1:0]             core_port;
  logic [3:0]             core_id;
  logic [1:0]             core_op;
  logic [LINE_ADDR_W-1:0] core_line;
  logic                   core_error;
  logic                   snoop_valid;
  logic [3:0]             snoop_id;
  logic [1:0]             snoop_op;
  logic [LINE_ADDR_W-1:0] snoop_line;
  logic                   snoop_error;
  logic                   core_place;
  logic                   core_park;
  logic                   core_mark_error;
  logic                   snoop_place;
  logic                   snoop_park;
  logic                   snoop_mark_error;
  logic                   retry_event;
  logic                   source_core_entry;
  logic [1:0]             source_beat;
  logic [DATA_W-1:0]      core_beat_data;
  logic                   copy_entry;
  logic [BEATS-1:0][DATA_W-1:0] copy_data;
  logic                   status_request;
  logic                   status_sent;
  logic                   core_kept;
  logic                   core_freed;

  l2_in_buffer u_in_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .enable           (~clearing),
    .in_valid         (in_valid),
    .in_class         (in_class),
    .in_last          (in_last),
    .in_info          (in_info),
    .in_header        (in_header),
    .in_data          (in_data),
    .in_credit        (in_credit),
    .stage_valid      (stage_valid),
    .stage_class      (stage_class),
    .stage_info       (stage_info),
    .stage_data       (stage_data),
    .core_valid       (core_valid),
    .core_entry       (core_entry),
    .core_port        (core_port),
    .core_id          (core_id),
    .core_op          (core_op),
    .core_line        (core_line),
    .core_error       (core_error),
    .snoop_valid      (snoop_valid),
    .snoop_id         (snoop_id),
    .snoop_op         (snoop_op),
    .snoop_line       (snoop_line),
    .snoop_error      (snoop_error),
    .core_place       (core_place),
    .core_park        (core_park),
    .core_mark_error  (core_mark_error),
    .snoop_place      (snoop_place),
    .snoop_park       (snoop_park),
    .snoop_mark_error (snoop_mark_error),
    .retry_event      (retry_event),
    .core_kept        (core_kept),
    .core_freed       (core_freed),
    .read_entry       (source_core_entry),
    .read_beat        (source_beat),
    .read_data        (core_beat_data),
    .copy_entry       (copy_entry),
    .copy_data        (copy_data),
    .status_request   (status_request),
    .status_sent      (status_sent)
  );

  // hold queue
  logic [LINE_ADDR_W-1:0]  compare_line;
  logic [HOLD_DEPTH-1:0]   hold_equal;
  logic [HOLD_DEPTH-1:0]   hold_valid;
  logic [HOLD_DEPTH-1:0]   hold_older;
  logic                    replay_valid;
  logic [HOLD_DEPTH-1:0]   replay_select;
  logic [1:0]              replay_port;
  logic [3:0]              replay_id;
  logic [1:0]              replay_op;
  logic [LINE_ADDR_W-1:0]  replay_line;
  logic                    replay_error;
  logic                    hold_free;
  logic                    hold_prepare;
  logic                    hold_alloc;
  logic [1:0]              hold_alloc_port;
  logic [3:0]              hold_alloc_id;
  logic [1:0]              hold_alloc_op;
  logic [LINE_ADDR_W-1:0]  hold_alloc_line;
  logic                    hold_alloc_error;
  logic                    hold_alloc_entry;
  logic                    recheck;
  logic [HOLD_DEPTH-1:0]   hold_select;
  logic                    hold_serve;
  logic                    hold_unready;
  logic                    hold_mark_error;
  logic [HOLD_DEPTH-1:0]   hold_fill_error;
  logic [HOLD_DEPTH-1:0]   source_hold_select;
  logic [DATA_W-1:0]       hold_beat_data;

  l2_hold_queue #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_hold_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .compare_line  (compare_line),
    .equal         (hold_equal),
    .valid         (hold_valid),
    .older         (hold_older),
    .replay_valid  (replay_valid),
    .replay_select (replay_select),
    .replay_port   (replay_port),
    .replay_id     (replay_id),
    .replay_op     (replay_op),
    .replay_line   (replay_line),
    .replay_error  (replay_error),
    .free          (hold_free),
    .prepare       (hold_prepare),
    .alloc         (hold_alloc),
    .alloc_port    (hold_alloc_port),
    .alloc_id      (hold_alloc_id),
    .alloc_op      (hold_alloc_op),
    .alloc_line    (hold_alloc_line),
    .alloc_error   (hold_alloc_error),
    .alloc_entry   (hold_alloc_entry),
    .recheck       (recheck),
    .select        (hold_select),
    .serve         (hold_serve),
    .unready       (hold_unready),
    .mark_error    (hold_mark_error),
    .fill_error    (hold_fill_error),
    .retry_event   (retry_event),
    .copy_entry    (copy_entry),
    .copy_data     (copy_data),
    .read_select   (source_hold_select),
    .read_beat     (source_beat),
    .read_data     (hold_beat_data)
  );

  // line buffers
  logic [FILL_BUFFERS-1:0]                   fill_equal;
  logic [FILL_BUFFERS-1:0]                   fill_set_equal;
  logic [EVICT_BUFFERS-1:0]                  evict_equal;
  logic [FILL_BUFFERS-1:0]                   fill_open;
  logic [FILL_BUFFERS-1:0]                   fill_started;
  logic [EVICT_BUFFERS-1:0]                  evict_valid;
  logic [EVICT_BUFFERS-1:0]                  evict_read_done;
  logic [EVICT_BUFFERS-1:0]                  evict_answered;
  logic [EVICT_BUFFERS-1:0]                  evict_read_valid;
  logic [EVICT_BUFFERS-1:0][LINE_ADDR_W-1:0] evict_line;
  logic [EVICT_BUFFERS-1:0][WAYS-1:0]        evict_way;
  logic [FILL_BUFFERS-1:0]                   fill_ready;
  logic [FILL_BUFFERS-1:0][LINE_ADDR_W-1:0]  fill_line;
  logic [FILL_BUFFERS-1:0][WAYS-1:0]         fill_way;
  logic [FILL_BUFFERS-1:0]                   fill_exclusive;
  logic [FILL_BUFFERS-1:0]                   fill_dropped;
  logic [FILL_BUFFERS-1:0]                   fill_error;
  logic                                      fill_free;
  logic                                      evict_free;
  logic                                      fill_alloc;
  logic [1:0]                                fill_alloc_op;
  logic [LINE_ADDR_W-1:0]                    fill_alloc_line;
  logic [WAYS-1:0]                           fill_alloc_way;
  logic                                      evict_alloc;
  logic [LINE_ADDR_W-1:0]                    evict_alloc_line;
  logic [WAYS-1:0]                           evict_alloc_way;
  logic                                      install_accept;
  logic [FILL_BUFFERS-1:0]                   fill_snooped;
  logic                                      fill_snoop_invalid;
  logic                                      evict_read_start;
  logic                                      evict_answer_start;
  logic                                      buffer_index;
  logic                                      source_fill_index;
  logic [DATA_W-1:0]                         fill_beat_data;
  logic                                      capture_valid;
  logic                                      capture_buffer;
  logic [1:0]                                capture_beat;
  logic [DATA_W-1:0]                         read_data;
  logic [DATA_W-1:0]                         answer_data;
  logic                                      install_done;
  logic                                      install_index;
  logic [FILL_BUFFERS-1:0]                   fill_request;
  logic [FILL_BUFFERS-1:0][1:0]              fill_op;
  logic [FILL_BUFFERS-1:0]                   fill_sent;
  logic [EVICT_BUFFERS-1:0]                  evict_request;
  logic [EVICT_BUFFERS-1:0]                  evict_sent;
  logic                                      evict_data_index;
  logic [1:0]                                evict_data_beat;
  logic [DATA_W-1:0]                         evict_beat_data;
  logic                                      evict_freed;
  logic                                      evict_read_end;
  logic [WAYS-1:0]                           named_ways;

  l2_line_buffers u_line_buffers (
    .clk                (clk),
    .rst_n              (reset_n),
    .stage_valid        (stage_valid),
    .stage_class        (stage_class),
    .stage_info         (stage_info),
    .stage_data         (stage_data),
    .compare_line       (compare_line),
    .fill_equal         (fill_equal),
    .fill_set_equal     (fill_set_equal),
    .evict_equal        (evict_equal),
    .fill_open          (fill_open),
    .fill_started       (fill_started),
    .evict_valid        (evict_valid),
    .evict_read_done    (evict_read_done),
    .evict_answered     (evict_answered),
    .evict_read_valid   (evict_read_valid),
    .evict_line         (evict_line),
    .evict_way          (evict_way),
    .fill_ready         (fill_ready),
    .fill_line          (fill_line),
    .fill_way           (fill_way),
    .fill_exclusive     (fill_exclusive),
    .fill_dropped       (fill_dropped),
    .fill_error         (fill_error),
    .fill_free          (fill_free),
    .evict_free         (evict_free),
    .fill_alloc         (fill_alloc),
    .fill_alloc_op      (fill_alloc_op),
    .fill_alloc_line    (fill_alloc_line),
    .fill_alloc_way     (fill_alloc_way),
    .evict_alloc        (evict_alloc),
    .evict_alloc_line   (evict_alloc_line),
    .evict_alloc_way    (evict_alloc_way),
    .install_accept     (install_accept),
    .fill_snooped       (fill_snooped),
    .fill_snoop_invalid (fill_snoop_invalid),
    .evict_read_start   (evict_read_start),
    .evict_answer_start (evict_answer_start),
    .buffer_index       (buffer_index),
    .fill_read_index    (source_fill_index),
    .fill_read_beat     (source_beat),
    .fill_read_data     (fill_beat_data),
    .capture_valid      (capture_valid),
    .capture_buffer     (capture_buffer),
    .capture_beat       (capture_beat),
    .capture_data       (read_data),
    .answer_data        (answer_data),
    .install_done       (install_done),
    .install_index      (install_index),
    .fill_request       (fill_request),
    .fill_op            (fill_op),
    .fill_sent          (fill_sent),
    .evict_request      (evict_request),
    .evict_sent         (evict_sent),
    .evict_data_index   (evict_data_index),
    .evict_data_beat    (evict_data_beat),
    .evict_beat_data    (evict_beat_data),
    .evict_freed        (evict_freed),
    .evict_read_end     (evict_read_end),
    .named_ways         (named_ways)
  );

  // tag macros, one a way, on the free-running clock
  logic [WAYS-1:0]                  tag_enable;
  logic [WAYS-1:0]                  tag_write;
  logic [SET_W-1:0]                 tag_address;
  logic [TAG_WORD_W-1:0]            tag_write_data;
  logic [WAYS-1:0][TAG_WORD_W-1:0]  tag_read_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    l2_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );
  end

  // tag pipeline
  logic                   data_busy;
  logic                   data_free_next;
  logic                   core_credit_ok;
  logic                   snoop_credit_ok;
  logic                   out_claim;
  logic [WAYS-1:0]        sleeping;
  logic [WAYS-1:0]        waking;
  logic [WAYS-1:0]        hint_pending;
  logic [WAYS-1:0]        hint_request;
  logic [SET_W-1:0]       plru_read_set;
  logic [WAYS-1:0]        plru_valid_ways;
  logic [WAYS-1:0]        plru_reserved_ways;
  logic [WAYS-1:0]        plru_victim;
  logic [WAYS-1:0]        plru_tree_victim;
  logic                   plru_invalid_free;
  logic                   plru_write;
  logic                   plru_clear;
  logic [SET_W-1:0]       plru_write_set;
  logic [WAYS-1:0]        plru_write_way;
  logic                   job_start;
  logic [WAYS-1:0]        job_enable;
  logic                   job_write;
  logic                   job_single;
  logic                   job_out_each;
  logic                   job_out_last;
  logic                   job_snoop;
  logic                   job_from_read;
  logic                   job_from_buffer;
  logic [1:0]             job_port;
  logic [3:0]             job_id;
  logic [2:0]             job_flags;
  logic                   job_capture;
  logic                   job_source_core;
  logic                   job_source_hold;
  logic                   job_source_fill;
  logic                   job_core_entry;
  logic [SET_W-1:0]       job_set;
  logic [WAYS-1:0]        hint_hit;
  logic [WAYS-1:0]        demand;
  logic [15:0]            parity_count;

  l2_tag_pipe #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_tag_pipe (
    .clk                (clk),
    .rst_n              (reset_n),
    .inject             (inject),
    .init_done          (init_done),
    .clearing           (clearing),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data),
    .evict_read_valid   (evict_read_valid),
    .evict_line         (evict_line),
    .evict_way          (evict_way),
    .fill_ready         (fill_ready),
    .fill_line          (fill_line),
    .fill_way           (fill_way),
    .fill_exclusive     (fill_exclusive),
    .fill_dropped       (fill_dropped),
    .fill_error         (fill_error),
    .replay_valid       (replay_valid),
    .replay_select      (replay_select),
    .replay_port        (replay_port),
    .replay_id          (replay_id),
    .replay_op          (replay_op),
    .replay_line        (replay_line),
    .replay_error       (replay_error),
    .snoop_valid        (snoop_valid),
    .snoop_id           (snoop_id),
    .snoop_op           (snoop_op),
    .snoop_line         (snoop_line),
    .snoop_error        (snoop_error),
    .core_valid         (core_valid),
    .core_entry         (core_entry),
    .core_port          (core_port),
    .core_id            (core_id),
    .core_op            (core_op),
    .core_line          (core_line),
    .core_error         (core_error),
    .compare_line       (compare_line),
    .hold_equal         (hold_equal),
    .fill_equal         (fill_equal),
    .fill_set_equal     (fill_set_equal),
    .evict_equal        (evict_equal),
    .hold_valid         (hold_valid),
    .hold_older         (hold_older),
    .fill_open          (fill_open),
    .fill_started       (fill_started),
    .evict_valid        (evict_valid),
    .evict_read_done    (evict_read_done),
    .evict_answered     (evict_answered),
    .hold_free          (hold_free),
    .fill_free          (fill_free),
    .evict_free         (evict_free),
    .data_idle          (~data_busy),
    .data_free_next     (data_free_next),
    .core_credit_ok     (core_credit_ok),
    .snoop_credit_ok    (snoop_credit_ok),
    .out_claim          (out_claim),
    .sleeping           (sleeping),
    .waking             (waking),
    .buffer_event       (install_done | evict_freed | evict_read_end),
    .plru_read_set      (plru_read_set),
    .plru_valid_ways    (plru_valid_ways),
    .plru_reserved_ways (plru_reserved_ways),
    .plru_victim        (plru_victim),
    .plru_tree_victim   (plru_tree_victim),
    .plru_invalid_free  (plru_invalid_free),
    .plru_write         (plru_write),
    .plru_clear         (plru_clear),
    .plru_write_set     (plru_write_set),
    .plru_write_way     (plru_write_way),
    .core_place         (core_place),
    .core_park          (core_park),
    .core_mark_error    (core_mark_error),
    .snoop_place        (snoop_place),
    .snoop_park         (snoop_park),
    .snoop_mark_error   (snoop_mark_error),
    .hold_prepare       (hold_prepare),
    .hold_alloc         (hold_alloc),
    .hold_alloc_port    (hold_alloc_port),
    .hold_alloc_id      (hold_alloc_id),
    .hold_alloc_op      (hold_alloc_op),
    .hold_alloc_line    (hold_alloc_line),
    .hold_alloc_error   (hold_alloc_error),
    .hold_alloc_entry   (hold_alloc_entry),
    .hold_select        (hold_select),
    .hold_serve         (hold_serve),
    .hold_unready       (hold_unready),
    .hold_mark_error    (hold_mark_error),
    .hold_fill_error    (hold_fill_error),
    .retry_event        (retry_event),
    .recheck            (recheck),
    .fill_alloc         (fill_alloc),
    .fill_alloc_op      (fill_alloc_op),
    .fill_alloc_line    (fill_alloc_line),
    .fill_alloc_way     (fill_alloc_way),
    .evict_alloc        (evict_alloc),
    .evict_alloc_line   (evict_alloc_line),
    .evict_alloc_way    (evict_alloc_way),
    .install_accept     (install_accept),
    .fill_snooped       (fill_snooped),
    .fill_snoop_invalid (fill_snoop_invalid),
    .evict_read_start   (evict_read_start),
    .evict_answer_start (evict_answer_start),
    .buffer_index       (buffer_index),
    .job_start          (job_start),
    .job_enable         (job_enable),
    .job_write          (job_write),
    .job_single         (job_single),
    .job_out_each       (job_out_each),
    .job_out_last       (job_out_last),
    .job_snoop          (job_snoop),
    .job_from_read      (job_from_read),
    .job_from_buffer    (job_from_buffer),
    .job_port           (job_port),
    .job_id             (job_id),
    .job_flags          (job_flags),
    .job_capture        (job_capture),
    .job_source_core    (job_source_core),
    .job_source_hold    (job_source_hold),
    .job_source_fill    (job_source_fill),
    .job_core_entry     (job_core_entry),
    .job_set            (job_set),
    .hint_hit           (hint_hit),
    .demand             (demand),
    .parity_count       (parity_count)
  );

  l2_plru u_plru (
    .clk           (clk),
    .read_set      (plru_read_set),
    .valid_ways    (plru_valid_ways),
    .reserved_ways (plru_reserved_ways),
    .victim        (plru_victim),
    .tree_victim   (plru_tree_victim),
    .invalid_free  (plru_invalid_free),
    .write         (plru_write),
    .clear         (plru_clear),
    .write_set     (plru_write_set),
    .write_way     (plru_write_way)
  );

  // data stage
  logic [WAYS-1:0]             data_enable;
  logic                        data_write;
  logic [7:0]                  data_address;
  logic [DATA_W-1:0]           data_write_data;
  logic [WAYS-1:0][DATA_W-1:0] data_read_data;
  logic [WAYS-1:0]             busy_way;
  logic                        beat_valid;
  logic                        beat_snoop;
  logic                        beat_last;
  logic [1:0]                  beat_port;
  logic [3:0]                  beat_id;
  logic [2:0]                  beat_flags;
  logic                        beat_from_read;
  logic                        beat_from_buffer;
  logic                        core_credit_take;
  logic                        snoop_credit_take;

  l2_data_stage #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_data_stage (
    .clk                (clk),
    .rst_n              (reset_n),
    .job_start          (job_start),
    .job_enable         (job_enable),
    .job_write          (job_write),
    .job_single         (job_single),
    .job_out_each       (job_out_each),
    .job_out_last       (job_out_last),
    .job_snoop          (job_snoop),
    .job_from_read      (job_from_read),
    .job_from_buffer    (job_from_buffer),
    .job_port           (job_port),
    .job_id             (job_id),
    .job_flags          (job_flags),
    .job_capture        (job_capture),
    .job_source_core    (job_source_core),
    .job_source_hold    (job_source_hold),
    .job_source_fill    (job_source_fill),
    .job_core_entry     (job_core_entry),
    .job_hold_select    (hold_select),
    .job_buffer         (buffer_index),
    .job_set            (job_set),
    .core_credit_ok     (core_credit_ok),
    .snoop_credit_ok    (snoop_credit_ok),
    .source_core_entry  (source_core_entry),
    .source_hold_select (source_hold_select),
    .source_fill_index  (source_fill_index),
    .source_beat        (source_beat),
    .core_beat_data     (core_beat_data),
    .hold_beat_data     (hold_beat_data),
    .fill_beat_data     (fill_beat_data),
    .data_enable        (data_enable),
    .data_write         (data_write),
    .data_address       (data_address),
    .data_write_data    (data_write_data),
    .data_read_data     (data_read_data),
    .busy               (data_busy),
    .busy_way           (busy_way),
    .free_next          (data_free_next),
    .beat_valid         (beat_valid),
    .beat_snoop         (beat_snoop),
    .beat_last          (beat_last),
    .beat_port          (beat_port),
    .beat_id            (beat_id),
    .beat_flags         (beat_flags),
    .beat_from_read     (beat_from_read),
    .beat_from_buffer   (beat_from_buffer),
    .core_credit_take   (core_credit_take),
    .snoop_credit_take  (snoop_credit_take),
    .read_data          (read_data),
    .capture_valid      (capture_valid),
    .capture_buffer     (capture_buffer),
    .capture_beat       (capture_beat),
    .install_done       (install_done),
    .install_index      (install_index),
    .core_kept          (core_kept),
    .core_freed         (core_freed)
  );

  // subarrays with their sleep controllers and clock gates
  logic            tick;
  logic [WAYS-1:0] wake_start;

  for (genvar way = 0; way < WAYS; way++) begin : g_subarray
    logic clock_enable;
    logic gated_clk;

    l2_sleep_ctrl u_sleep_ctrl (
      .clk          (clk),
      .rst_n        (reset_n),
      .tick         (tick),
      .access       (data_enable[way]),
      .scheduled    (job_enable[way]),
      .busy         (busy_way[way]),
      .named        (named_ways[way]),
      .hint_hit     (hint_hit[way]),
      .wake_start   (wake_start[way]),
      .sleep_enable (sleep_enable),
      .decay_limit  (decay_limit),
      .wake_time    (wake_time),
      .sleeping     (sleeping[way]),
      .waking       (waking[way]),
      .hint_pending (hint_pending[way]),
      .hint_request (hint_request[way]),
      .clock_enable (clock_enable)
    );

    l2_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    l2_data_ram u_data_ram (
      .clk        (gated_clk),
      .enable     (data_enable[way]),
      .write      (data_write),
      .address    (data_address),
      .write_data (data_write_data),
      .read_data  (data_read_data[way])
    );
  end

  l2_wake_ctrl u_wake_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .tick_interval (tick_interval),
    .tick          (tick),
    .demand        (demand),
    .hint_request  (hint_request),
    .wake_start    (wake_start),
    .wake_req      (wake_req),
    .wake_class    (wake_class),
    .wake_grant    (wake_grant)
  );

  // outbound link
  l2_out_arb u_out_arb (
    .clk              (clk),
    .rst_n            (reset_n),
    .beat_valid       (beat_valid),
    .beat_snoop       (beat_snoop),
    .beat_last        (beat_last),
    .beat_port        (beat_port),
    .beat_id          (beat_id),
    .beat_flags       (beat_flags),
    .beat_from_read   (beat_from_read),
    .beat_from_buffer (beat_from_buffer),
    .read_data        (read_data),
    .answer_data      (answer_data),
    .core_credit_take (core_credit_take),
    .snoop_credit_take (snoop_credit_take),
    .data_busy        (data_busy),
    .fill_request     (fill_request),
    .fill_op          (fill_op),
    .fill_line        (fill_line),
    .fill_sent        (fill_sent),
    .evict_request    (evict_request),
    .evict_line       (evict_line),
    .evict_sent       (evict_sent),
    .evict_data_index (evict_data_index),
    .evict_data_beat  (evict_data_beat),
    .evict_beat_data  (evict_beat_data),
    .status_request   (status_request),
    .status_word      ({parity_count, hint_pending, waking, sleeping}),
    .status_sent      (status_sent),
    .out_claim        (out_claim),
    .core_credit_ok   (core_credit_ok),
    .snoop_credit_ok  (snoop_credit_ok),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_last         (out_last),
    .out_port         (out_port),
    .out_id           (out_id),
    .out_flags        (out_flags),
    .out_data         (out_data),
    .out_credit       (out_credit)
  );

endmodule
