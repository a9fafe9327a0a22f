// Request hold queue of one bank.
// Each entry holds a whole core request with its line of write data, an age
// matrix orders the entries, and the oldest ready entry is offered to T0 for
// replay from registers. Any change of a buffer or of the queue marks every
// entry ready, and an entry that still has to wait is marked not ready again
// by T1.
module l2_hold_queue
  import l2_pkg::*;
#(
  parameter int HOLD_DEPTH = 4,
  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // T0 compare, T1 masks and replay offer
  input  logic [LINE_ADDR_W-1:0]               compare_line,
  output logic [HOLD_DEPTH-1:0]                equal,
  output logic [HOLD_DEPTH-1:0]                valid,
  output logic [HOLD_DEPTH-1:0]                older,
  output logic                                 replay_valid,
  output logic [HOLD_DEPTH-1:0]                replay_select,
  output logic [1:0]                           replay_port,
  output logic [3:0]                           replay_id,
  output logic [1:0]                           replay_op,
  output logic [LINE_ADDR_W-1:0]               replay_line,
  output logic                                 replay_error,

  // T1
  output logic                                 free,
  input  logic                                 prepare,
  input  logic                                 alloc,
  input  logic [1:0]                           alloc_port,
  input  logic [3:0]                           alloc_id,
  input  logic [1:0]                           alloc_op,
  input  logic [LINE_ADDR_W-1:0]               alloc_line,
  input  logic                                 alloc_error,
  input  logic                                 alloc_entry,
  input  logic                                 recheck,
  input  logic [HOLD_DEPTH-1:0]                select,
  input  logic                                 serve,
  input  logic                                 unready,
  input  logic                                 mark_error,
  input  logic [HOLD_DEPTH-1:0]                fill_error,
  input  logic                                 retry_event,

  // write data, copied from the core entry one cycle after placement
  output logic                                 copy_entry,
  input  logic [BEATS-1:0][DATA_W-1:0]         copy_data,
  input  logic [HOLD_DEPTH-1:0]                read_select,
  input  logic [1:0]                           read_beat,
  output logic [DATA_W-1:0]                    read_data
);

  logic [HOLD_DEPTH-1:0]                         ready;
  logic [HOLD_DEPTH-1:0]                         errors;
  logic [HOLD_DEPTH-1:0][1:0]                    ports;
  logic [HOLD_DEPTH-1:0][3:0]                    ids;
  logic [HOLD_DEPTH-1:0][1:0]                    ops;
  logic [HOLD_DEPTH-1:0][LINE_ADDR_W-1:0]        lines;
  logic [HOLD_DEPTH-1:0][BEATS-1:0][DATA_W-1:0]  data;

  // entry i is older than entry j when age[i][j] is set
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0]         age;

  // first free entry
  // Its fields follow any core request in T1, and only the valid bit waits
  // for the placement decision.
  logic [HOLD_DEPTH-1:0] empty;
  logic [HOLD_DEPTH-1:0] first_empty;
  logic [HOLD_DEPTH-1:0] take;

  assign empty = ~valid;
  assign first_empty = empty & ~(empty - 1'b1);
  assign take = first_empty & {HOLD_DEPTH{alloc}};
  assign free = |empty;

  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_entry
    logic leave;

    assign leave = serve & select[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        ready[entry] <= 1'b0;
      end else if (take[entry]) begin
        valid[entry] <= 1'b1;
        ready[entry] <= recheck;
      end else begin
        valid[entry] <= valid[entry] & ~leave;
        ready[entry] <= valid[entry] & ~leave & (retry_event | ready[entry] & ~(unready & select[entry]));
      end
    end

    always_ff @(posedge clk) begin
      if (prepare & first_empty[entry]) begin
        ports[entry] <= alloc_port;
        ids[entry] <= alloc_id;
        ops[entry] <= alloc_op;
        lines[entry] <= alloc_line;
        errors[entry] <= alloc_error;
      end else if (mark_error & select[entry] | fill_error[entry]) begin
        errors[entry] <= 1'b1;
      end
    end

    for (genvar other = 0; other < HOLD_DEPTH; other++) begin : g_age
      always_ff @(posedge clk) begin
        if (prepare & first_empty[entry])
          age[entry][other] <= 1'b0;
        else if (prepare & first_empty[other])
          age[entry][other] <= valid[entry];
      end
    end

    assign equal[entry] = lines[entry] == compare_line;
  end

  // the write data follows one cycle after placement
  logic                  copy_pending;
  logic [HOLD_DEPTH-1:0] copy_target;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_pending <= 1'b0;
    else
      copy_pending <= alloc;
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      copy_target <= first_empty;
      copy_entry <= alloc_entry;
    end
  end

  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_data
    always_ff @(posedge clk) begin
      if (copy_pending & copy_target[entry])
        data[entry] <= copy_data;
    end
  end

  // oldest ready entry
  logic [HOLD_DEPTH-1:0]  candidate;
  logic [HOLD_DEPTH-1:0]  oldest;
  logic [1:0]             oldest_port;
  logic [3:0]             oldest_id;
  logic [1:0]             oldest_op;
  logic [LINE_ADDR_W-1:0] oldest_line;
  logic                   oldest_error;

  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      candidate[entry] = valid[entry] & ready[entry];
    end
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      oldest[entry] = candidate[entry];
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        if (other != entry)
          oldest[entry] = oldest[entry] & ~(candidate[other] & age[other][entry]);
      end
    end
  end

  always_comb begin
    oldest_port = '0;
    oldest_id = '0;
    oldest_op = '0;
    oldest_line = '0;
    oldest_error = 1'b0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      oldest_port = oldest_port | (ports[entry] & {2{oldest[entry]}});
      oldest_id = oldest_id | (ids[entry] & {4{oldest[entry]}});
      oldest_op = oldest_op | (ops[entry] & {2{oldest[entry]}});
      oldest_line = oldest_line | (lines[entry] & {LINE_ADDR_W{oldest[entry]}});
      oldest_error = oldest_error | (errors[entry] & oldest[entry]);
    end
  end

  // The offer to T0 is registered to keep the age matrix and the field mux
  // out of T0. It is withheld for one cycle after any change that could make
  // it stale, so that a served or waiting entry is never replayed.
  logic changing;

  assign changing = serve | unready | mark_error | (|fill_error) | retry_event;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= (|candidate) & ~changing;
  end

  always_ff @(posedge clk) begin
    replay_select <= oldest;
    replay_port <= oldest_port;
    replay_id <= oldest_id;
    replay_op <= oldest_op;
    replay_line <= oldest_line;
    replay_error <= oldest_error;
  end

  // entries older than the one in T1
  always_comb begin
    older = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        older[other] = older[other] | (age[other][entry] & select[entry]);
      end
    end
  end

  // write data of one beat for the data stage
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      read_data = read_data | (data[entry][read_beat] & {DATA_W{read_select[entry]}});
    end
  end

endmodule
