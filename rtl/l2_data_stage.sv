// Data stage of one bank.
// T1 starts a job and drives its first beat. The stage then drives beats 1
// to 3 of the same subarray, one a cycle, pausing only where a beat must send an
// outbound beat and its class has no credit left. Read beats leave the way mux
// into the output register or an eviction buffer one cycle after their read.
// A snoop answered from an eviction buffer runs the same four beats with no
// macro access, and the output register takes them from the buffer.
module l2_data_stage
  import l2_pkg::*;
#(
  parameter int HOLD_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // job from T1
  input  logic                        job_start,
  input  logic [WAYS-1:0]             job_enable,
  input  logic                        job_write,
  input  logic                        job_single,
  input  logic                        job_out_each,
  input  logic                        job_out_last,
  input  logic                        job_snoop,
  input  logic                        job_from_read,
  input  logic                        job_from_buffer,
  input  logic [1:0]                  job_port,
  input  logic [3:0]                  job_id,
  input  logic [2:0]                  job_flags,
  input  logic                        job_capture,
  input  logic                        job_source_core,
  input  logic                        job_source_hold,
  input  logic                        job_source_fill,
  input  logic                        job_core_entry,
  input  logic [HOLD_DEPTH-1:0]       job_hold_select,
  input  logic                        job_buffer,
  input  logic [SET_W-1:0]            job_set,
  input  logic                        core_credit_ok,
  input  logic                        snoop_credit_ok,

  // write data sources
  output logic                        source_core_entry,
  output logic [HOLD_DEPTH-1:0]       source_hold_select,
  output logic                        source_fill_index,
  output logic [1:0]                  source_beat,
  input  logic [DATA_W-1:0]           core_beat_data,
  input  logic [DATA_W-1:0]           hold_beat_data,
  input  logic [DATA_W-1:0]           fill_beat_data,

  // data macros
  output logic [WAYS-1:0]             data_enable,
  output logic                        data_write,
  output logic [7:0]                  data_address,
  output logic [DATA_W-1:0]           data_write_data,
  input  logic [WAYS-1:0][DATA_W-1:0] data_read_data,

  // state seen by T0, T1 and the sleep controllers
  output logic                        busy,
  output logic [WAYS-1:0]             busy_way,
  output logic                        free_next,

  // beat towards the output register
  output logic                        beat_valid,
  output logic                        beat_snoop,
  output logic                        beat_last,
  output logic [1:0]                  beat_port,
  output logic [3:0]                  beat_id,
  output logic [2:0]                  beat_flags,
  output logic                        beat_from_read,
  output logic                        beat_from_buffer,
  output logic                        core_credit_take,
  output logic                        snoop_credit_take,
  output logic [DATA_W-1:0]           read_data,

  // victim beats towards an eviction buffer
  output logic                        capture_valid,
  output logic                        capture_buffer,
  output logic [1:0]                  capture_beat,

  output logic                        install_done,
  output logic                        install_index,

  // core entry of a WRITE that the stage still reads
  output logic                        core_kept,
  output logic                        core_freed
);

  // assertions judge the design once a reset has acted
  logic reset_seen;

  l2_reset_seen u_reset_seen (.clk, .rst_n, .seen(reset_seen));

  // job registers
  logic [WAYS-1:0]       way;
  logic                  write;
  logic                  out_each;
  logic                  out_last;
  logic                  snoop;
  logic                  from_read;
  logic                  from_buffer;
  logic [1:0]            port;
  logic [3:0]            id;
  logic [2:0]            flags;
  logic                  capture;
  logic                  source_core;
  logic                  source_hold;
  logic                  source_fill;
  logic                  core_entry;
  logic [HOLD_DEPTH-1:0] hold_select;
  logic                  buffer;
  logic [SET_W-1:0]      set;
  logic [1:0]            beat;

  // beat issue for beats 1 to 3
  logic beat_sends;
  logic beat_credit_ok;
  logic issue;
  logic last_issue;

  assign beat_sends = out_each | (out_last & (beat == 2'd3));
  assign beat_credit_ok = snoop ? snoop_credit_ok : core_credit_ok;
  assign issue = busy & (beat_credit_ok | ~beat_sends);
  assign last_issue = issue & (beat == 2'd3);

  assign busy_way = way & {WAYS{busy}};
  assign free_next = ~busy | last_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= 2'd0;
    end else if (job_start & ~job_single) begin
      busy <= 1'b1;
      beat <= 2'd1;
    end else if (issue) begin
      busy <= ~last_issue;
      beat <= beat + 2'd1;
    end
  end

  // job registers follow T1 while the stage is idle, so that only busy and
  // the beat flags wait for the start decision
  always_ff @(posedge clk) begin
    if (~busy) begin
      way <= job_enable;
      write <= job_write;
      out_each <= job_out_each;
      out_last <= job_out_last;
      snoop <= job_snoop;
      from_read <= job_from_read;
      from_buffer <= job_from_buffer;
      port <= job_port;
      id <= job_id;
      flags <= job_flags;
      capture <= job_capture;
      source_core <= job_source_core;
      source_hold <= job_source_hold;
      source_fill <= job_source_fill;
      core_entry <= job_core_entry;
      hold_select <= job_hold_select;
      buffer <= job_buffer;
      set <= job_set;
    end
  end

  // macro port: T1 drives beat 0 while the stage is idle
  logic current_source_core;
  logic current_source_hold;

  assign data_enable = job_enable | (way & {WAYS{issue}});
  assign data_write = busy ? write : job_write;
  assign data_address = busy ? {set, beat} : {job_set, 2'b00};

  assign source_core_entry = busy ? core_entry : job_core_entry;
  assign source_hold_select = busy ? hold_select : job_hold_select;
  assign source_fill_index = busy ? buffer : job_buffer;
  assign source_beat = busy ? beat : 2'd0;
  assign current_source_core = busy ? source_core : job_source_core;
  assign current_source_hold = busy ? source_hold : job_source_hold;

  always_comb begin
    if (current_source_core)
      data_write_data = core_beat_data;
    else if (current_source_hold)
      data_write_data = hold_beat_data;
    else
      data_write_data = fill_beat_data;
  end

  // outbound beat, one cycle after its read
  logic            start_sends;
  logic            beat_next;
  logic [WAYS-1:0] read_way;

  assign start_sends = job_start & (job_out_each | job_single);
  assign beat_next = start_sends | (issue & beat_sends);

  // credit of the beat's class
  assign core_credit_take = beat_next & ~(busy ? snoop : job_snoop);
  assign snoop_credit_take = beat_next & (busy ? snoop : job_snoop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      beat_valid <= beat_next;
      capture_valid <= (job_start & job_capture) | (issue & capture);
    end
  end

  // capture_buffer and capture_beat also name the buffer beat of an answer
  // from an eviction buffer
  always_ff @(posedge clk) begin
    if (~busy) begin
      beat_snoop <= job_snoop;
      beat_last <= job_single;
      beat_port <= job_port;
      beat_id <= job_id;
      beat_flags <= job_flags;
      beat_from_read <= job_from_read;
      beat_from_buffer <= job_from_buffer;
      read_way <= job_enable;
      capture_buffer <= job_buffer;
      capture_beat <= 2'd0;
    end else if (issue) begin
      beat_snoop <= snoop;
      beat_last <= beat == 2'd3;
      beat_port <= port;
      beat_id <= id;
      beat_flags <= flags;
      beat_from_read <= from_read;
      beat_from_buffer <= from_buffer;
      read_way <= way;
      capture_buffer <= buffer;
      capture_beat <= beat;
    end
  end

  // way mux of the read beat
  always_comb begin
    read_data = '0;
    for (int index = 0; index < WAYS; index++) begin
      read_data = read_data | (data_read_data[index] & {DATA_W{read_way[index]}});
    end
  end

  assign install_done = last_issue & source_fill;
  assign install_index = buffer;

  // A WRITE hit reads beats 1 to 3 from its core entry after T1 has placed
  // it, and beat 3 may wait for an outbound credit.
  assign core_kept = job_start & job_source_core & job_write;
  assign core_freed = last_issue & source_core & write;

  // one job at a time
  always_ff @(posedge clk) begin
    if (rst_n & reset_seen)
      assert (!(job_start & busy));
  end

endmodule
