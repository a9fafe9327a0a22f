// Outbound link of one bank.
// The link carries three classes, each with its own credits: core responses
// with status answers, memory requests, and snoop responses. Data-stage beats
// own the output register whenever they come. Memory requests and status
// answers are sent in the cycles that the data stage leaves free, and a
// waiting one with a credit claims the link, which stops T1 from starting
// jobs until it has gone. A status answer never waits for a memory request.
module l2_out_arb
  import l2_pkg::*;
#(
  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // data-stage beats
  input  logic                                      beat_valid,
  input  logic                                      beat_snoop,
  input  logic                                      beat_last,
  input  logic [1:0]                                beat_port,
  input  logic [3:0]                                beat_id,
  input  logic [2:0]                                beat_flags,
  input  logic                                      beat_from_read,
  input  logic                                      beat_from_buffer,
  input  logic [DATA_W-1:0]                         read_data,
  input  logic [DATA_W-1:0]                         answer_data,
  input  logic                                      core_credit_take,
  input  logic                                      snoop_credit_take,
  input  logic                                      data_busy,

  // memory requests
  input  logic [FILL_BUFFERS-1:0]                   fill_request,
  input  logic [FILL_BUFFERS-1:0][1:0]              fill_op,
  input  logic [FILL_BUFFERS-1:0][LINE_ADDR_W-1:0]  fill_line,
  output logic [FILL_BUFFERS-1:0]                   fill_sent,
  input  logic [EVICT_BUFFERS-1:0]                  evict_request,
  input  logic [EVICT_BUFFERS-1:0][LINE_ADDR_W-1:0] evict_line,
  output logic [EVICT_BUFFERS-1:0]                  evict_sent,
  output logic                                      evict_data_index,
  output logic [1:0]                                evict_data_beat,
  input  logic [DATA_W-1:0]                         evict_beat_data,

  // status answer
  input  logic                                      status_request,
  input  logic [39:0]                               status_word,
  output logic                                      status_sent,

  output logic                                      out_claim,
  output logic                                      core_credit_ok,
  output logic                                      snoop_credit_ok,

  // link
  output logic                                      out_valid,
  output logic [1:0]                                out_kind,
  output logic                                      out_last,
  output logic [1:0]                                out_port,
  output logic [3:0]                                out_id,
  output logic [2:0]                                out_flags,
  output logic [DATA_W-1:0]                         out_data,
  input  logic [2:0]                                out_credit
);

  // assertions judge the design once a reset has acted
  logic reset_seen;

  l2_reset_seen u_reset_seen (.clk, .rst_n, .seen(reset_seen));

  localparam logic [2:0][2:0] CREDIT_SLOTS = {3'(OUT_SNOOP_CREDITS), 3'(OUT_MEM_CREDITS), 3'(OUT_CORE_CREDITS)};

  // credits, one counter a class
  // A returned credit counts in the cycle after its pulse reaches the input
  // register, which keeps the core loop at five cycles.
  logic [2:0]      out_credit_q;
  logic [2:0][2:0] credits;
  logic [2:0][2:0] credits_kept;
  logic [2:0]      credit_ok;
  logic [2:0]      take;
  logic            mem_go;
  logic            status_go;

  assign take[CLASS_CORE] = core_credit_take | status_go;
  assign take[CLASS_MEM] = mem_go;
  assign take[CLASS_SNOOP] = snoop_credit_take;

  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_credit
    assign credit_ok[class_index] = (credits[class_index] != 3'd0) | out_credit_q[class_index];
    assign credits_kept[class_index] = credits[class_index] + {2'b00, out_credit_q[class_index]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[class_index] <= CREDIT_SLOTS[class_index];
      else
        credits[class_index] <= credits_kept[class_index] - {2'b00, take[class_index]};
    end

    always_ff @(posedge clk) begin
      if (rst_n & reset_seen) begin
        assert (!take[class_index] || credit_ok[class_index]);
        assert (credits_kept[class_index] <= CREDIT_SLOTS[class_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_credit_q <= 3'd0;
    else
      out_credit_q <= out_credit;
  end

  assign core_credit_ok = credit_ok[CLASS_CORE];
  assign snoop_credit_ok = credit_ok[CLASS_SNOOP];

  // one memory message at a time, fills first
  logic [3:0] pending;
  logic [3:0] choice;
  logic [3:0] source;
  logic [2:0] beat;
  logic       active;
  logic       just_done;
  logic       claim_set;
  logic       source_evict;
  logic       fill_index;
  logic       evict_index;
  logic       message_last;
  logic       mem_claim;
  logic       status_claim;

  assign pending = {evict_request, fill_request};
  assign choice = pending & ~(pending - 4'd1);
  assign claim_set = (|pending) & ~active & ~just_done;

  assign source_evict = |source[3:2];
  assign fill_index = source[1];
  assign evict_index = source[3];
  assign message_last = ~source_evict | (beat == 3'd4);

  // A claim without a credit is dropped, so that a memory side that holds
  // its ready low never stops the pipeline. A status answer shares the core
  // credits with the data stage and waits until the stage is quiet. It may
  // go between the beats of a write-back, since the top sorts beats by kind.
  assign mem_claim = active & credit_ok[CLASS_MEM];
  assign status_claim = status_request & credit_ok[CLASS_CORE];
  assign out_claim = mem_claim | status_claim;
  assign status_go = status_claim & ~beat_valid & ~data_busy;
  assign mem_go = mem_claim & ~beat_valid & ~status_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      just_done <= 1'b0;
      source <= '0;
      beat <= '0;
    end else begin
      just_done <= mem_go & message_last;
      if (claim_set) begin
        active <= 1'b1;
        source <= choice;
        beat <= '0;
      end else if (mem_go) begin
        active <= ~message_last;
        beat <= beat + 3'd1;
      end
    end
  end

  assign fill_sent = source[1:0] & {FILL_BUFFERS{mem_go}};
  assign evict_sent = source[3:2] & {EVICT_BUFFERS{mem_go & message_last}};
  assign status_sent = status_go;
  assign evict_data_index = evict_index;
  assign evict_data_beat = beat[1:0] - 2'd1;

  // memory request header
  logic [DATA_W-1:0]      header;
  logic [1:0]             header_buffer;
  logic [1:0]             header_op;
  logic [LINE_ADDR_W-1:0] header_line;

  assign header_buffer = source_evict ? {1'b1, evict_index} : {1'b0, fill_index};
  assign header_op = source_evict ? MEM_WRITE_BACK : fill_op[fill_index];
  assign header_line = source_evict ? evict_line[evict_index] : fill_line[fill_index];
  assign header = {84'd0, header_buffer, header_op, header_line, 6'd0};

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= OUT_CORE_RSP;
      out_last <= 1'b0;
      out_port <= 2'd0;
      out_id <= 4'd0;
      out_flags <= 3'd0;
    end else if (beat_valid) begin
      out_valid <= 1'b1;
      out_kind <= beat_snoop ? OUT_SNOOP_RSP : OUT_CORE_RSP;
      out_last <= beat_last;
      out_port <= beat_port;
      out_id <= beat_id;
      out_flags <= beat_flags;
    end else if (status_go) begin
      out_valid <= 1'b1;
      out_kind <= OUT_STATUS;
      out_last <= 1'b1;
      out_port <= 2'd0;
      out_id <= 4'd0;
      out_flags <= 3'd0;
    end else if (mem_go) begin
      out_valid <= 1'b1;
      out_kind <= OUT_MEM_REQ;
      out_last <= message_last;
      out_port <= 2'd0;
      out_id <= 4'd0;
      out_flags <= 3'd0;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // data mux, qualified by out_valid
  logic [DATA_W-1:0] message_data;
  logic [DATA_W-1:0] beat_data;

  always_comb begin
    if (status_go)
      message_data = {88'd0, status_word};
    else if (source_evict & (beat != 3'd0))
      message_data = evict_beat_data;
    else
      message_data = header;
  end

  always_comb begin
    if (beat_from_read)
      beat_data = read_data;
    else if (beat_from_buffer)
      beat_data = answer_data;
    else
      beat_data = '0;
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      out_data <= beat_data;
    else
      out_data <= message_data;
  end

  // message order on the link
  always_ff @(posedge clk) begin
    if (rst_n & reset_seen) begin
      assert (!(status_go & core_credit_take));
      assert (!(claim_set & active));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active & ~(mem_go & message_last) |=> source == $past(source));

  // beats of one class in successive cycles belong to one message until its
  // last beat
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(out_valid & (out_kind == OUT_CORE_RSP) & ~out_last) & out_valid & ((out_kind == OUT_CORE_RSP) | (out_kind == OUT_STATUS))
    |-> (out_kind == OUT_CORE_RSP) & (out_port == $past(out_port)) & (out_id == $past(out_id)));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(out_valid & (out_kind == OUT_SNOOP_RSP) & ~out_last) & out_valid & (out_kind == OUT_SNOOP_RSP)
    |-> out_id == $past(out_id));

endmodule
