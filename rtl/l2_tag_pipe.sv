// Tag pipeline of one bank.
// T0 picks the next request, compares its line with the hold queue and the
// line buffers, and reads the eight tag macros. T1 checks the registered tag
// read of every way and then starts a data-stage job, places the request, or
// stalls and re-reads the same set until the job can start. T2 writes the tag
// word and the PLRU bits. After reset the pipeline first writes I to all sets.
module l2_tag_pipe
  import l2_pkg::*;
#(
  parameter int HOLD_DEPTH = 4,
  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      inject,
  output logic                                      init_done,
  output logic                                      clearing,

  // tag macros
  output logic [WAYS-1:0]                           tag_enable,
  output logic [WAYS-1:0]                           tag_write,
  output logic [SET_W-1:0]                          tag_address,
  output logic [TAG_WORD_W-1:0]                     tag_write_data,
  input  logic [WAYS-1:0][TAG_WORD_W-1:0]           tag_read_data,

  // eviction reads and fill installs
  input  logic [EVICT_BUFFERS-1:0]                  evict_read_valid,
  input  logic [EVICT_BUFFERS-1:0][LINE_ADDR_W-1:0] evict_line,
  input  logic [EVICT_BUFFERS-1:0][WAYS-1:0]        evict_way,
  input  logic [FILL_BUFFERS-1:0]                   fill_ready,
  input  logic [FILL_BUFFERS-1:0][LINE_ADDR_W-1:0]  fill_line,
  input  logic [FILL_BUFFERS-1:0][WAYS-1:0]         fill_way,
  input  logic [FILL_BUFFERS-1:0]                   fill_exclusive,
  input  logic [FILL_BUFFERS-1:0]                   fill_dropped,
  input  logic [FILL_BUFFERS-1:0]                   fill_error,

  // oldest ready held request
  input  logic                                      replay_valid,
  input  logic [HOLD_DEPTH-1:0]                     replay_select,
  input  logic [1:0]                                replay_port,
  input  logic [3:0]                                replay_id,
  input  logic [1:0]                                replay_op,
  input  logic [LINE_ADDR_W-1:0]                    replay_line,
  input  logic                                      replay_error,

  // head snoop and head core request
  input  logic                                      snoop_valid,
  input  logic [3:0]                                snoop_id,
  input  logic [1:0]                                snoop_op,
  input  logic [LINE_ADDR_W-1:0]                    snoop_line,
  input  logic                                      snoop_error,
  input  logic                                      core_valid,
  input  logic                                      core_entry,
  input  logic [1:0]                                core_port,
  input  logic [3:0]                                core_id,
  input  logic [1:0]                                core_op,
  input  logic [LINE_ADDR_W-1:0]                    core_line,
  input  logic                                      core_error,

  // T0 line compare, and the state that T1 masks it with
  output logic [LINE_ADDR_W-1:0]                    compare_line,
  input  logic [HOLD_DEPTH-1:0]                     hold_equal,
  input  logic [FILL_BUFFERS-1:0]                   fill_equal,
  input  logic [FILL_BUFFERS-1:0]                   fill_set_equal,
  input  logic [EVICT_BUFFERS-1:0]                  evict_equal,
  input  logic [HOLD_DEPTH-1:0]                     hold_valid,
  input  logic [HOLD_DEPTH-1:0]                     hold_older,
  input  logic [FILL_BUFFERS-1:0]                   fill_open,
  input  logic [FILL_BUFFERS-1:0]                   fill_started,
  input  logic [EVICT_BUFFERS-1:0]                  evict_valid,
  input  logic [EVICT_BUFFERS-1:0]                  evict_read_done,
  input  logic [EVICT_BUFFERS-1:0]                  evict_answered,

  // resources and neighbours
  input  logic                                      hold_free,
  input  logic                                      fill_free,
  input  logic                                      evict_free,
  input  logic                                      data_idle,
  input  logic                                      data_free_next,
  input  logic                                      core_credit_ok,
  input  logic                                      snoop_credit_ok,
  input  logic                                      out_claim,
  input  logic [WAYS-1:0]                           sleeping,
  input  logic [WAYS-1:0]                           waking,
  input  logic                                      buffer_event,

  // replacement
  output logic [SET_W-1:0]                          plru_read_set,
  output logic [WAYS-1:0]                           plru_valid_ways,
  output logic [WAYS-1:0]                           plru_reserved_ways,
  input  logic [WAYS-1:0]                           plru_victim,
  input  logic [WAYS-1:0]                           plru_tree_victim,
  input  logic                                      plru_invalid_free,
  output logic                                      plru_write,
  output logic                                      plru_clear,
  output logic [SET_W-1:0]                          plru_write_set,
  output logic [WAYS-1:0]                           plru_write_way,

  // input buffers
  output logic                                      core_place,
  output logic                                      core_park,
  output logic                                      core_mark_error,
  output logic                                      snoop_place,
  output logic                                      snoop_park,
  output logic                                      snoop_mark_error,

  // hold queue
  output logic                                      hold_prepare,
  output logic                                      hold_alloc,
  output logic [1:0]                                hold_alloc_port,
  output logic [3:0]                                hold_alloc_id,
  output logic [1:0]                                hold_alloc_op,
  output logic [LINE_ADDR_W-1:0]                    hold_alloc_line,
  output logic                                      hold_alloc_error,
  output logic                                      hold_alloc_entry,
  output logic [HOLD_DEPTH-1:0]                     hold_select,
  output logic                                      hold_serve,
  output logic                                      hold_unready,
  output logic                                      hold_mark_error,
  output logic [HOLD_DEPTH-1:0]                     hold_fill_error,
  output logic                                      retry_event,
  output logic                                      recheck,

  // line buffers
  output logic                                      fill_alloc,
  output logic [1:0]                                fill_alloc_op,
  output logic [LINE_ADDR_W-1:0]                    fill_alloc_line,
  output logic [WAYS-1:0]                           fill_alloc_way,
  output logic                                      evict_alloc,
  output logic [LINE_ADDR_W-1:0]                    evict_alloc_line,
  output logic [WAYS-1:0]                           evict_alloc_way,
  output logic                                      install_accept,
  output logic [FILL_BUFFERS-1:0]                   fill_snooped,
  output logic                                      fill_snoop_invalid,
  output logic                                      evict_read_start,
  output logic                                      evict_answer_start,
  output logic                                      buffer_index,

  // data-stage job
  output logic                                      job_start,
  output logic [WAYS-1:0]                           job_enable,
  output logic                                      job_write,
  output logic                                      job_single,
  output logic                                      job_out_each,
  output logic                                      job_out_last,
  output logic                                      job_snoop,
  output logic                                      job_from_read,
  output logic                                      job_from_buffer,
  output logic [1:0]                                job_port,
  output logic [3:0]                                job_id,
  output logic [2:0]                                job_flags,
  output logic                                      job_capture,
  output logic                                      job_source_core,
  output logic                                      job_source_hold,
  output logic                                      job_source_fill,
  output logic                                      job_core_entry,
  output logic [SET_W-1:0]                          job_set,

  // sleep and wake
  output logic [WAYS-1:0]                           hint_hit,
  output logic [WAYS-1:0]                           demand,

  output logic [15:0]                               parity_count
);

  // assertions judge the design once a reset has acted
  logic reset_seen;

  l2_reset_seen u_reset_seen (.clk, .rst_n, .seen(reset_seen));

  localparam int LINE_TAG_LSB = TAG_LSB - BANK_LSB;
  localparam int LINE_SET_LSB = SET_LSB - BANK_LSB;
  localparam int STATE_LSB = TAG_W;
  localparam int PARITY_BIT = TAG_WORD_W - 1;

  logic                           t1_valid;
  logic                           t1_evict;
  logic                           t1_install;
  logic                           t1_replay;
  logic                           t1_snoop;
  logic                           t1_core;
  logic                           t1_buffer;
  logic                           t1_core_entry;
  logic [HOLD_DEPTH-1:0]          t1_hold_select;
  logic [LINE_ADDR_W-1:0]         t1_line;
  logic [1:0]                     t1_op;
  logic [1:0]                     t1_port;
  logic [3:0]                     t1_id;
  logic                           t1_error;
  logic [WAYS-1:0]                t1_way;
  logic                           t1_exclusive;
  logic                           t1_dropped;
  logic                           t1_fill_error;
  logic [HOLD_DEPTH-1:0]          t1_hold_equal;
  logic [FILL_BUFFERS-1:0]        t1_fill_equal;
  logic [FILL_BUFFERS-1:0]        t1_fill_set_equal;
  logic [EVICT_BUFFERS-1:0]       t1_evict_equal;
  logic                           stall;
  logic                           t1_done;

  logic                           t2_write;
  logic [WAYS-1:0]                t2_ways;
  logic [SET_W-1:0]               t2_set;
  logic [TAG_W-1:0]               t2_tag;
  logic [1:0]                     t2_state;
  logic                           t2_fix;
  logic                           inject_armed;

  // tag clear after reset
  // The clearing flop is kept apart from init_done, so that init_done drives
  // only the port.
  logic [SET_W-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_set <= '0;
      clearing <= 1'b1;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      clearing <= ~&clear_set;
      init_done <= &clear_set;
    end
  end

  // T0 candidates, highest priority first
  logic fill_any;
  logic pick_evict;
  logic pick_fill;
  logic pick_replay;
  logic pick_snoop;
  logic pick_core;
  logic pick_any;
  logic evict_index;
  logic fill_index;
  logic t0_issue;

  assign evict_index = ~evict_read_valid[0];
  assign fill_index = ~fill_ready[0];
  assign fill_any = |fill_ready;
  assign pick_evict = |evict_read_valid;
  assign pick_fill = ~pick_evict & fill_any;
  assign pick_replay = ~pick_evict & ~fill_any & replay_valid;
  assign pick_snoop = ~pick_evict & ~fill_any & ~replay_valid & snoop_valid;
  assign pick_core = ~pick_evict & ~fill_any & ~replay_valid & ~snoop_valid & core_valid;
  assign pick_any = pick_evict | fill_any | replay_valid | snoop_valid | core_valid;

  // T0 starts only when T1 and T2 leave the tag port free and the data
  // stage will be free when this request reaches T1
  assign t0_issue = pick_any & ~clearing & ~t1_valid & ~t2_write & data_free_next;

  // chosen request, a flat AND-OR of the one-hot picks
  logic [LINE_ADDR_W-1:0] t0_line;
  logic [1:0]             t0_op;
  logic [1:0]             t0_port;
  logic [3:0]             t0_id;
  logic                   t0_error;
  logic [WAYS-1:0]        t0_way;
  logic                   t0_buffer;

  assign t0_line = evict_line[evict_index] & {LINE_ADDR_W{pick_evict}}
                 | fill_line[fill_index] & {LINE_ADDR_W{pick_fill}}
                 | replay_line & {LINE_ADDR_W{pick_replay}}
                 | snoop_line & {LINE_ADDR_W{pick_snoop}}
                 | core_line & {LINE_ADDR_W{pick_core}};
  assign t0_op = replay_op & {2{pick_replay}} | snoop_op & {2{pick_snoop}} | core_op & {2{pick_core}};
  assign t0_port = replay_port & {2{pick_replay}} | core_port & {2{pick_core}};
  assign t0_id = replay_id & {4{pick_replay}} | snoop_id & {4{pick_snoop}} | core_id & {4{pick_core}};
  assign t0_error = replay_error & pick_replay | snoop_error & pick_snoop | core_error & pick_core;
  assign t0_way = evict_way[evict_index] & {WAYS{pick_evict}} | fill_way[fill_index] & {WAYS{pick_fill}};
  assign t0_buffer = pick_evict ? evict_index : fill_index;

  assign compare_line = t0_line;

  // T1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_evict <= 1'b0;
      t1_install <= 1'b0;
      t1_replay <= 1'b0;
      t1_snoop <= 1'b0;
      t1_core <= 1'b0;
    end else begin
      t1_valid <= t0_issue | (t1_valid & stall);
      if (t0_issue) begin
        t1_evict <= pick_evict;
        t1_install <= pick_fill;
        t1_replay <= pick_replay;
        t1_snoop <= pick_snoop;
        t1_core <= pick_core;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t0_issue) begin
      t1_buffer <= t0_buffer;
      t1_core_entry <= core_entry;
      t1_hold_select <= replay_select;
      t1_line <= t0_line;
      t1_op <= t0_op;
      t1_port <= t0_port;
      t1_id <= t0_id;
      t1_error <= t0_error;
      t1_way <= t0_way;
      t1_exclusive <= fill_exclusive[fill_index];
      t1_dropped <= fill_dropped[fill_index];
      t1_fill_error <= fill_error[fill_index];
      t1_hold_equal <= hold_equal;
      t1_fill_equal <= fill_equal;
      t1_fill_set_equal <= fill_set_equal;
      t1_evict_equal <= evict_equal;
    end
  end

  logic [TAG_W-1:0] t1_tag;
  logic [SET_W-1:0] t1_set;

  assign t1_tag = t1_line[LINE_TAG_LSB +: TAG_W];
  assign t1_set = t1_line[LINE_SET_LSB +: SET_W];

  // T1 per-way compare, all ways in parallel
  logic [WAYS-1:0]            parity_error;
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0]            hit;
  logic [WAYS-1:0]            owned;
  logic [WAYS-1:0]            modified;
  logic [WAYS-1:0][TAG_W-1:0] way_tag;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic [1:0] state;

    assign way_tag[way] = tag_read_data[way][TAG_W-1:0];
    assign state = tag_read_data[way][STATE_LSB +: 2];
    assign parity_error[way] = ^tag_read_data[way];
    assign way_valid[way] = state != MESI_I;
    assign owned[way] = state[1];
    assign modified[way] = state == MESI_M;
    assign hit[way] = way_valid[way] & ~parity_error[way] & (way_tag[way] == t1_tag);
  end

  // T0 compare masked with the present state of the queue and the buffers,
  // all from registers and done long before the tag read arrives
  logic            hold_wait;
  logic            fill_wait;
  logic            evict_wait;
  logic            evict_unread;
  logic            evict_answer;
  logic            t1_wait;
  logic [WAYS-1:0] t1_reserved;
  logic [FILL_BUFFERS-1:0] fill_after;
  logic            fill_hit;

  assign hold_wait = t1_core & (|(t1_hold_equal & hold_valid))
                   | t1_replay & (|(t1_hold_equal & hold_valid & hold_older));
  assign fill_wait = |(t1_fill_equal & fill_open);
  assign evict_wait = |(t1_evict_equal & evict_valid);
  assign t1_wait = hold_wait | (t1_core | t1_replay) & (fill_wait | evict_wait) | t1_snoop & evict_unread;

  // A snoop of a line whose fill has its first beat in is ordered after the
  // fill, but it must not wait for the later beats, which the memory side may
  // hold until it has the answer. It answers at once from the state that the
  // fill will install (clean, so one beat), and the install then takes the
  // snoop's downgrade or invalidation.
  assign fill_after = t1_fill_equal & fill_open & fill_started;
  assign fill_hit = |(fill_after & ~fill_dropped);

  // A snoop waits only for the victim read of an eviction buffer that holds
  // its line, and is then answered from the buffer without waiting for the
  // write-back's acknowledge, which depends on the memory side. That answer
  // hands the line over, and later snoops answer from the tags (a miss).
  assign evict_unread = |(t1_evict_equal & evict_valid & ~evict_read_done);
  assign evict_answer = |(t1_evict_equal & evict_valid & evict_read_done & ~evict_answered);

  always_comb begin
    t1_reserved = '0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      t1_reserved = t1_reserved | (fill_way[buffer] & {WAYS{t1_fill_set_equal[buffer] & fill_open[buffer]}});
    end
  end

  // request kind
  logic lookup;
  logic op_read;
  logic op_write;
  logic op_hint;
  logic op_reserved;
  logic snoop_downgrade;

  assign lookup = t1_valid & (t1_core | t1_replay | t1_snoop);
  assign op_read = (t1_core | t1_replay) & (t1_op == OP_READ);
  assign op_write = (t1_core | t1_replay) & (t1_op == OP_WRITE);
  assign op_hint = t1_core & (t1_op == OP_HINT);
  assign op_reserved = t1_core & (t1_op == OP_RESERVED);
  assign snoop_downgrade = t1_snoop & (t1_op == SNP_SHARED);

  // lookup outcome
  logic any_parity_error;
  logic fix;
  logic checked;
  logic wait_line;
  logic proceed;
  logic any_hit;
  logic hit_modified;

  assign any_parity_error = |parity_error;
  assign fix = lookup & ~op_reserved & any_parity_error;
  assign checked = lookup & ~op_reserved & ~any_parity_error;
  assign wait_line = checked & ~op_hint & t1_wait;
  assign proceed = checked & ~op_hint & ~t1_wait;
  assign any_hit = |hit;
  assign hit_modified = |(hit & modified);

  // one-hot way that a data job needs, and whether it may start now
  logic [WAYS-1:0] want;
  logic [WAYS-1:0] awake;
  logic            macro_job;
  logic            plain_job;
  logic            buffer_job;
  logic            want_awake;
  logic            needs_credit;
  logic            class_credit_ok;
  logic            data_ok;
  logic            job_go;

  assign awake = ~sleeping & ~waking;

  for (genvar way = 0; way < WAYS; way++) begin : g_want
    assign want[way] = t1_valid & ((t1_install | t1_evict) & t1_way[way]
                     | proceed & hit[way] & (op_read | op_write & owned[way] | t1_snoop & modified[way]));
  end

  assign macro_job = |want;
  assign want_awake = |(want & awake);
  assign plain_job = proceed & t1_snoop & ~hit_modified & ~evict_answer;
  assign buffer_job = proceed & t1_snoop & evict_answer;
  assign needs_credit = op_read | t1_snoop;
  assign class_credit_ok = t1_snoop ? snoop_credit_ok : core_credit_ok;
  assign data_ok = data_idle & ~out_claim & (class_credit_ok | ~needs_credit);
  assign job_go = (macro_job & want_awake | plain_job | buffer_job) & data_ok;
  assign stall = (macro_job | plain_job | buffer_job) & ~job_go;
  assign t1_done = t1_valid & ~stall;

  // the data enable stays a flat AND of the per-way terms
  assign job_enable = want & awake & {WAYS{data_ok}};

  assign demand = want & sleeping;
  assign hint_hit = {WAYS{checked & op_hint}} & hit & sleeping;

  // misses and write upgrades fetch the line
  logic            fetch_read;
  logic            fetch_write;
  logic            upgrade;
  logic            fetch;
  logic [WAYS-1:0] victim;
  logic            victim_dirty;
  logic [TAG_W-1:0] victim_tag;
  logic            resources;
  logic            fetch_go;

  assign fetch_read = proceed & op_read & ~any_hit;
  assign fetch_write = proceed & op_write & ~(|(hit & owned));
  assign upgrade = proceed & op_write & (|(hit & ~owned));
  assign fetch = fetch_read | fetch_write;

  // a write hit in S gives up its own way and refetches it with ownership
  assign victim = upgrade ? hit : plru_victim;

  // an invalid victim is never dirty, so only the tree's choice is checked
  assign victim_dirty = ~upgrade & ~plru_invalid_free & (|(plru_tree_victim & modified));

  always_comb begin
    victim_tag = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_tag = victim_tag | (way_tag[way] & {TAG_W{victim[way]}});
    end
  end

  assign resources = fill_free & (evict_free | ~victim_dirty) & (hold_free | ~t1_core);
  assign fetch_go = fetch & resources;

  assign plru_read_set = t1_set;
  assign plru_valid_ways = way_valid;
  assign plru_reserved_ways = t1_reserved;

  // a park or unready decision is dropped when a buffer is freed in the same
  // cycle, so that the request is tried again
  assign recheck = buffer_event;

  // input buffers
  assign core_place = t1_done & t1_core & (op_reserved | checked & op_hint | wait_line & hold_free | job_go | fetch_go);
  assign core_park = t1_done & t1_core & (wait_line & ~hold_free | fetch & ~resources) & ~recheck;
  assign core_mark_error = t1_core & fix;
  assign snoop_place = t1_snoop & job_go;
  assign snoop_park = t1_done & t1_snoop & wait_line & ~recheck;
  assign snoop_mark_error = t1_snoop & fix;

  // hold queue
  assign hold_prepare = t1_valid & t1_core;
  assign hold_alloc = t1_done & t1_core & (wait_line & hold_free | fetch_go);
  assign hold_alloc_port = t1_port;
  assign hold_alloc_id = t1_id;
  assign hold_alloc_op = t1_op;
  assign hold_alloc_line = t1_line;
  assign hold_alloc_error = t1_error;
  assign hold_alloc_entry = t1_core_entry;
  assign hold_select = t1_hold_select;
  assign hold_serve = t1_replay & job_go;
  assign hold_unready = t1_done & t1_replay & (wait_line | fetch) & ~recheck;
  assign hold_mark_error = t1_replay & fix;
  assign hold_fill_error = t1_hold_equal & hold_valid & {HOLD_DEPTH{install_accept & t1_fill_error & ~t1_dropped}};

  // T1's own events reach the queue and the input buffers one cycle later,
  // which is before the next request can reach T1
  logic event_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= 1'b0;
    else
      event_q <= hold_serve | install_accept;
  end

  assign retry_event = buffer_event | event_q;

  // line buffers
  assign fill_alloc = t1_done & fetch_go;
  assign fill_alloc_op = fetch_read ? MEM_READ_SHARED : MEM_READ_UNIQUE;
  assign fill_alloc_line = t1_line;
  assign fill_alloc_way = victim;
  assign evict_alloc = t1_done & fetch_go & victim_dirty;
  assign evict_alloc_line = {victim_tag, t1_set, t1_line[LINE_SET_LSB-1:0]};
  assign evict_alloc_way = victim;
  assign install_accept = t1_install & job_go;
  assign fill_snooped = fill_after & {FILL_BUFFERS{snoop_place}};
  assign fill_snoop_invalid = ~snoop_downgrade;
  assign evict_read_start = t1_evict & job_go;
  assign evict_answer_start = buffer_job & job_go;
  assign buffer_index = t1_snoop ? (t1_evict_equal[1] & evict_valid[1]) : t1_buffer;

  // data-stage job
  assign job_start = job_go;
  assign job_write = op_write | t1_install;
  assign job_single = plain_job;
  assign job_out_each = op_read | t1_snoop;
  assign job_out_last = op_write;
  assign job_snoop = t1_snoop;
  assign job_from_read = op_read | t1_snoop & hit_modified;
  assign job_from_buffer = buffer_job;
  assign job_port = t1_port;
  assign job_id = t1_id;
  assign job_flags = t1_snoop ? {hit_modified | evict_answer, any_hit | evict_answer | fill_hit, t1_error} : {2'b00, t1_error};
  assign job_capture = t1_evict;
  assign job_source_core = t1_core;
  assign job_source_hold = t1_replay;
  assign job_source_fill = t1_install;
  assign job_core_entry = t1_core_entry;
  assign job_set = t1_set;

  // T2 contents
  logic [WAYS-1:0] t2_next_ways;
  logic [1:0]      t2_next_state;
  logic            plru_touch;
  logic [WAYS-1:0] plru_touch_way;

  always_comb begin
    t2_next_ways = '0;
    t2_next_state = MESI_I;
    if (fix) begin
      t2_next_ways = parity_error;
    end else if (t1_install) begin
      t2_next_ways = t1_way;
      if (t1_dropped)
        t2_next_state = MESI_I;
      else if (t1_exclusive)
        t2_next_state = MESI_E;
      else
        t2_next_state = MESI_S;
    end else if (op_write & ~fetch) begin
      t2_next_ways = hit;
      t2_next_state = MESI_M;
    end else if (t1_snoop) begin
      t2_next_ways = hit;
      t2_next_state = snoop_downgrade ? MESI_S : MESI_I;
    end else if (fetch) begin
      t2_next_ways = victim & way_valid;
    end
  end

  assign plru_touch = job_go & (op_read | op_write | t1_install);
  assign plru_touch_way = t1_install ? t1_way : hit;

  // T2 registers
  logic            plru_update;
  logic [SET_W-1:0] plru_set;
  logic [WAYS-1:0] plru_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_write <= 1'b0;
      plru_update <= 1'b0;
    end else begin
      t2_write <= t1_done & (|t2_next_ways) & (fix | job_go | fetch_go);
      plru_update <= plru_touch;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_done) begin
      t2_ways <= t2_next_ways;
      t2_set <= t1_set;
      t2_tag <= t1_tag;
      t2_state <= t2_next_state;
      t2_fix <= fix;
    end
    if (plru_touch) begin
      plru_set <= t1_set;
      plru_way <= plru_touch_way;
    end
  end

  // T2 tag word with even parity, inverted once when armed
  logic [TAG_WORD_W-1:0] t2_word;

  always_comb begin
    t2_word = '0;
    if (t2_state != MESI_I)
      t2_word[TAG_W-1:0] = t2_tag;
    t2_word[STATE_LSB +: 2] = t2_state;
    t2_word[PARITY_BIT] = ^t2_word[PARITY_BIT-1:0] ^ inject_armed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_armed <= 1'b0;
    else
      inject_armed <= inject | (inject_armed & ~t2_write);
  end

  // tag macro port: clear, T2 write, T1 re-read, T0 read
  always_comb begin
    if (clearing) begin
      tag_enable = '1;
      tag_write = '1;
      tag_address = clear_set;
      tag_write_data = '0;
    end else if (t2_write) begin
      tag_enable = t2_ways;
      tag_write = t2_ways;
      tag_address = t2_set;
      tag_write_data = t2_word;
    end else begin
      tag_enable = {WAYS{t1_valid | t0_issue}};
      tag_write = '0;
      tag_address = t1_valid ? t1_set : t0_line[LINE_SET_LSB +: SET_W];
      tag_write_data = t2_word;
    end
  end

  // PLRU write port, also used by the clear
  assign plru_write = clearing | plru_update;
  assign plru_clear = clearing;
  assign plru_write_set = clearing ? clear_set : plru_set;
  assign plru_write_way = plru_way;

  // parity error count, saturating
  logic [3:0]  fixed_ways;
  logic [16:0] parity_sum;

  always_comb begin
    fixed_ways = '0;
    for (int way = 0; way < WAYS; way++) begin
      fixed_ways = fixed_ways + {3'b000, t2_ways[way]};
    end
  end

  assign parity_sum = {1'b0, parity_count} + {13'd0, fixed_ways};

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_count <= '0;
    else if (t2_write & t2_fix)
      parity_count <= parity_sum[16] ? 16'hffff : parity_sum[15:0];
  end

  // a set never holds one line twice, nor a line of an eviction buffer
  always_ff @(posedge clk) begin
    if (rst_n & reset_seen & lookup) begin
      assert ((hit & (hit - 1'b1)) == '0);
      assert (!(checked & evict_wait & any_hit));
    end
  end

endmodule
