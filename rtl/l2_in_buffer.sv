// Inbound link of one bank.
// Core and snoop headers arrive beside the first beat and land straight in
// their entries at the bank edge, so that T0 can take a request in the cycle
// after its last beat arrives. Data beats of core WRITEs and memory responses
// pass one staging register first. Entries leave in arrival order, and each
// freed entry returns one credit to the top.
module l2_in_buffer
  import l2_pkg::*;
#(
  localparam int LINE_ADDR_W = ADDR_W - BANK_LSB
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   enable,

  // link
  input  logic                                   in_valid,
  input  logic [1:0]                             in_class,
  input  logic                                   in_last,
  input  logic [3:0]                             in_info,
  input  logic [HEADER_W-1:0]                    in_header,
  input  logic [DATA_W-1:0]                      in_data,
  output logic [1:0]                             in_credit,

  // staged memory responses
  output logic                                   stage_valid,
  output logic [1:0]                             stage_class,
  output logic [3:0]                             stage_info,
  output logic [DATA_W-1:0]                      stage_data,

  // head core request
  output logic                                   core_valid,
  output logic                                   core_entry,
  output logic [1:0]                             core_port,
  output logic [3:0]                             core_id,
  output logic [1:0]                             core_op,
  output logic [LINE_ADDR_W-1:0]                 core_line,
  output logic                                   core_error,

  // head snoop
  output logic                                   snoop_valid,
  output logic [3:0]                             snoop_id,
  output logic [1:0]                             snoop_op,
  output logic [LINE_ADDR_W-1:0]                 snoop_line,
  output logic                                   snoop_error,

  // T1 outcomes
  input  logic                                   core_place,
  input  logic                                   core_park,
  input  logic                                   core_mark_error,
  input  logic                                   snoop_place,
  input  logic                                   snoop_park,
  input  logic                                   snoop_mark_error,
  input  logic                                   retry_event,
  input  logic                                   core_kept,
  input  logic                                   core_freed,

  // write data of core entries
  input  logic                                   read_entry,
  input  logic [1:0]                             read_beat,
  output logic [DATA_W-1:0]                      read_data,
  input  logic                                   copy_entry,
  output logic [BEATS-1:0][DATA_W-1:0]           copy_data,

  // status requests
  output logic                                   status_request,
  input  logic                                   status_sent
);

  // assertions judge the design once a reset has acted
  logic reset_seen;

  l2_reset_seen u_reset_seen (.clk, .rst_n, .seen(reset_seen));

  logic beat_in;
  logic core_in;
  logic snoop_in;

  assign beat_in = enable & in_valid;
  assign core_in = beat_in & (in_class == IN_CORE);
  assign snoop_in = beat_in & (in_class == IN_SNOOP);

  // staging register
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= beat_in;
  end

  always_ff @(posedge clk) begin
    stage_class <= in_class;
    stage_info <= in_info;
    stage_data <= in_data;
  end

  // core entries
  localparam int ENTRY_W = $clog2(CORE_ENTRIES);

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    return (entry == ENTRY_W'(CORE_ENTRIES - 1)) ? '0 : entry + 1'b1;
  endfunction

  logic [CORE_ENTRIES-1:0]                       core_ready;
  logic [CORE_ENTRIES-1:0]                       core_errors;
  logic [CORE_ENTRIES-1:0][1:0]                  core_ports;
  logic [CORE_ENTRIES-1:0][3:0]                  core_ids;
  logic [CORE_ENTRIES-1:0][1:0]                  core_ops;
  logic [CORE_ENTRIES-1:0][LINE_ADDR_W-1:0]      core_lines;
  logic [CORE_ENTRIES-1:0][BEATS-1:0][DATA_W-1:0] core_data;
  logic [ENTRY_W-1:0]                            core_head;
  logic [ENTRY_W-1:0]                            core_tail;
  logic [ENTRY_W-1:0]                            placed_entry;
  logic                                          head_parity;
  logic                                          core_parked;
  logic [1:0]                                    receive_beat;
  logic                                          header_in;
  logic                                          stage_core;
  logic [ENTRY_W-1:0]                            stage_core_entry;
  logic [1:0]                                    stage_core_beat;

  assign header_in = core_in & (receive_beat == 2'd0);

  // reception of one core message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_beat <= 2'd0;
      core_tail <= '0;
      stage_core <= 1'b0;
    end else begin
      stage_core <= core_in;
      if (core_in) begin
        receive_beat <= in_last ? 2'd0 : receive_beat + 2'd1;
      end
      if (core_in & in_last) begin
        core_tail <= next_entry(core_tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_core_entry <= core_tail;
    stage_core_beat <= receive_beat;
  end

  // An entry is ready as its last beat arrives. That beat reaches the entry
  // from the staging register one cycle later, which is still before T1 or a
  // copy into the hold queue can read it.
  for (genvar entry = 0; entry < CORE_ENTRIES; entry++) begin : g_core
    logic header_here;
    logic last_here;
    logic leave;

    assign header_here = header_in & (core_tail == entry);
    assign last_here = core_in & in_last & (core_tail == entry);
    assign leave = core_place & (core_head == entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        core_ready[entry] <= 1'b0;
        core_errors[entry] <= 1'b0;
      end else begin
        core_ready[entry] <= last_here | (core_ready[entry] & ~leave);
        if (header_here)
          core_errors[entry] <= 1'b0;
        else if (core_mark_error & (core_head == entry))
          core_errors[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (header_here) begin
        core_ports[entry] <= in_header[41:40];
        core_ids[entry] <= in_header[39:36];
        core_ops[entry] <= in_header[35:34];
        core_lines[entry] <= in_header[33:0];
      end
    end

    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      always_ff @(posedge clk) begin
        if (stage_core & (stage_core_entry == entry) & (stage_core_beat == beat))
          core_data[entry][beat] <= stage_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_head <= '0;
      head_parity <= 1'b0;
      core_parked <= 1'b0;
    end else begin
      if (core_place) begin
        core_head <= next_entry(core_head);
        head_parity <= ~head_parity;
      end
      core_parked <= (core_parked | core_park) & ~retry_event & ~core_place;
    end
  end

  always_ff @(posedge clk) begin
    if (core_place)
      placed_entry <= core_head;
  end

  // Reads go through copies of the entries padded with zero entries up to
  // the index range. An index past the last entry, which only an unset
  // register holds before its first write, so reads zero: synthesis
  // reported each read past the end (SV-276), and the equivalence of the
  // netlist and the RTL stayed undecided on the values that the two chose
  // there.
  localparam int SLOTS = 2 ** ENTRY_W;

  logic [SLOTS-1:0]                       ready_slots;
  logic [SLOTS-1:0]                       error_slots;
  logic [SLOTS-1:0][1:0]                  port_slots;
  logic [SLOTS-1:0][3:0]                  id_slots;
  logic [SLOTS-1:0][1:0]                  op_slots;
  logic [SLOTS-1:0][LINE_ADDR_W-1:0]      line_slots;
  logic [SLOTS-1:0][BEATS-1:0][DATA_W-1:0] data_slots;

  assign ready_slots = SLOTS'(core_ready);
  assign error_slots = SLOTS'(core_errors);
  assign port_slots = (SLOTS * 2)'(core_ports);
  assign id_slots = (SLOTS * 4)'(core_ids);
  assign op_slots = (SLOTS * 2)'(core_ops);
  assign line_slots = (SLOTS * LINE_ADDR_W)'(core_lines);
  assign data_slots = (SLOTS * BEATS * DATA_W)'(core_data);

  assign core_valid = ready_slots[core_head] & ~core_parked;
  assign core_port = port_slots[core_head];
  assign core_id = id_slots[core_head];
  assign core_op = op_slots[core_head];
  assign core_line = line_slots[core_head];
  assign core_error = error_slots[core_head];

  // The tag pipeline and the data stage name an entry by one bit, the parity
  // of its turn in the queue. Only the head and the entry placed last can be
  // named at once (a WRITE hit in the data stage, or the copy into the hold
  // queue one cycle after placement), and the bit tells the two apart.
  logic [ENTRY_W-1:0] read_index;
  logic [ENTRY_W-1:0] copy_index;

  assign core_entry = head_parity;
  assign read_index = (read_entry == head_parity) ? core_head : placed_entry;
  assign copy_index = (copy_entry == head_parity) ? core_head : placed_entry;
  assign read_data = data_slots[read_index][read_beat];
  assign copy_data = data_slots[copy_index];

  // snoop entries
  logic [SNOOP_ENTRIES-1:0]                  snoop_ready;
  logic [SNOOP_ENTRIES-1:0]                  snoop_errors;
  logic [SNOOP_ENTRIES-1:0][3:0]             snoop_ids;
  logic [SNOOP_ENTRIES-1:0][1:0]             snoop_ops;
  logic [SNOOP_ENTRIES-1:0][LINE_ADDR_W-1:0] snoop_lines;
  logic                                      snoop_head;
  logic                                      snoop_tail;
  logic                                      snoop_parked;

  for (genvar entry = 0; entry < SNOOP_ENTRIES; entry++) begin : g_snoop
    logic arrive;
    logic leave;

    assign arrive = snoop_in & (snoop_tail == entry);
    assign leave = snoop_place & (snoop_head == entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snoop_ready[entry] <= 1'b0;
        snoop_errors[entry] <= 1'b0;
      end else begin
        snoop_ready[entry] <= arrive | (snoop_ready[entry] & ~leave);
        if (arrive)
          snoop_errors[entry] <= 1'b0;
        else if (snoop_mark_error & (snoop_head == entry))
          snoop_errors[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        snoop_ids[entry] <= in_header[39:36];
        snoop_ops[entry] <= in_header[35:34];
        snoop_lines[entry] <= in_header[33:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_tail <= 1'b0;
      snoop_head <= 1'b0;
      snoop_parked <= 1'b0;
    end else begin
      snoop_tail <= snoop_tail ^ snoop_in;
      snoop_head <= snoop_head ^ snoop_place;
      snoop_parked <= (snoop_parked | snoop_park) & ~retry_event & ~snoop_place;
    end
  end

  assign snoop_valid = snoop_ready[snoop_head] & ~snoop_parked;
  assign snoop_id = snoop_ids[snoop_head];
  assign snoop_op = snoop_ops[snoop_head];
  assign snoop_line = snoop_lines[snoop_head];
  assign snoop_error = snoop_errors[snoop_head];

  // credits back to the top
  // A WRITE that T1 hands to the data stage keeps its credit until the stage
  // has read the last beat from the entry, since the next message would
  // overwrite it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 2'b00;
    else
      in_credit <= {snoop_place, core_place & ~core_kept | core_freed};
  end

  // T1 is empty while the data stage runs, so the two never meet
  always_ff @(posedge clk) begin
    if (rst_n & reset_seen)
      assert (!(core_place & core_freed));
  end

  // status requests, one outstanding
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_request <= 1'b0;
    else if (stage_valid & (stage_class == IN_STATUS))
      status_request <= 1'b1;
    else if (status_sent)
      status_request <= 1'b0;
  end

endmodule
