// Outbound link of one bank.
// Data-stage beats own the output register while a job runs. Memory requests
// and status answers claim the link between jobs. A claim stops T1 from
// starting jobs, the message goes out once the data stage is quiet, and T1
// gets at least one cycle before the next claim. Every beat spends a credit.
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
  input  logic [DATA_W-1:0]                         read_data,
  input  logic                                      credit_take,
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
  output logic                                      credit_ok,

  // link
  output logic                                      out_valid,
  output logic [1:0]                                out_kind,
  output logic                                      out_last,
  output logic [1:0]                                out_port,
  output logic [3:0]                                out_id,
  output logic [2:0]                                out_flags,
  output logic [DATA_W-1:0]                         out_data,
  input  logic                                      out_credit
);

  // credits
  logic       out_credit_q;
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [2:0] credits_spent;
  logic       go;

  assign credit_ok = (credits != 3'd0) | out_credit_q;
  assign credits_kept = credits + {2'b00, out_credit_q};
  assign credits_spent = credits_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit_q <= 1'b0;
      credits <= 3'(OUT_CREDITS);
    end else begin
      out_credit_q <= out_credit;
      credits <= (credit_take | go) ? credits_spent : credits_kept;
    end
  end

  // one claim at a time, fills first
  logic [4:0] pending;
  logic [4:0] choice;
  logic [4:0] source;
  logic [2:0] beat;
  logic       just_done;
  logic       claim_set;
  logic       source_evict;
  logic       source_status;
  logic       fill_index;
  logic       evict_index;
  logic       message_last;

  assign pending = {status_request, evict_request, fill_request};
  assign choice = pending & ~(pending - 5'd1);
  assign claim_set = (|pending) & ~out_claim & ~just_done;

  assign source_evict = |source[3:2];
  assign source_status = source[4];
  assign fill_index = source[1];
  assign evict_index = source[3];
  assign message_last = ~source_evict | (beat == 3'd4);

  assign go = out_claim & ~data_busy & ~beat_valid & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_claim <= 1'b0;
      just_done <= 1'b0;
      source <= '0;
      beat <= '0;
    end else begin
      just_done <= go & message_last;
      if (claim_set) begin
        out_claim <= 1'b1;
        source <= choice;
        beat <= '0;
      end else if (go) begin
        out_claim <= ~message_last;
        beat <= beat + 3'd1;
      end
    end
  end

  assign fill_sent = source[1:0] & {FILL_BUFFERS{go}};
  assign evict_sent = source[3:2] & {EVICT_BUFFERS{go & message_last}};
  assign status_sent = source_status & go;
  assign evict_data_index = evict_index;
  assign evict_data_beat = beat[1:0] - 2'd1;

  // memory request header
  logic [DATA_W-1:0] header;
  logic [1:0]        header_buffer;
  logic [1:0]        header_op;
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
    end else if (go) begin
      out_valid <= 1'b1;
      out_kind <= source_status ? OUT_STATUS : OUT_MEM_REQ;
      out_last <= message_last;
      out_port <= 2'd0;
      out_id <= 4'd0;
      out_flags <= 3'd0;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // data mux from registers only, qualified by out_valid
  logic [DATA_W-1:0] message_data;

  always_comb begin
    if (source_status)
      message_data = {88'd0, status_word};
    else if (source_evict & (beat != 3'd0))
      message_data = evict_beat_data;
    else
      message_data = header;
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      out_data <= beat_from_read ? read_data : '0;
    else
      out_data <= message_data;
  end

endmodule
