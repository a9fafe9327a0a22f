// Response buffer of one bank at the top. Its slots are written straight from
// the outbound link pins, one slot a beat, and the bank may only send when it
// holds a credit for a free slot. Each cycle the free slot after the last beat
// is clocked whether or not a beat arrives, so the pins drive the slot flops
// directly and the slot clock gates are enabled from registers alone. A credit
// pulse goes back for every beat read out.
module l2_rsp_buffer
  import l2_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // outbound link
  input  logic         out_valid,
  input  logic [1:0]   out_kind,
  input  logic         out_last,
  input  logic [1:0]   out_port,
  input  logic [3:0]   out_id,
  input  logic [2:0]   out_flags,
  input  logic [127:0] out_data,
  output logic         out_credit,

  // head beat
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic         head_last,
  output logic [1:0]   head_port,
  output logic [3:0]   head_id,
  output logic [2:0]   head_flags,
  output logic [127:0] head_data,
  input  logic         pop
);

  localparam int DEPTH = OUT_CREDITS;
  localparam int WIDTH = 2 + 1 + 2 + 4 + 3 + 128;

  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic [DEPTH-1:0]            full;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            last_slot;
  logic [DEPTH-1:0]            target;
  logic [DEPTH-1:0]            read_slot;
  logic                        arrived;
  logic [WIDTH-1:0]            head;
  logic [DEPTH-1:0]            slot_clk;

  // The beat captured at the last edge counts as held from this cycle on.
  assign occupied = full | (last_slot & {DEPTH{arrived}});
  assign target = arrived ? {last_slot[DEPTH-2:0], last_slot[DEPTH-1]} : last_slot;

  // slots
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    logic [WIDTH-1:0] slot;

    l2_clock_gate u_gate (
      .clk(clk),
      .enable(target[index] & ~occupied[index]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[index])
    );

    always_ff @(posedge slot_clk[index]) begin
      slot <= {out_kind, out_last, out_port, out_id, out_flags, out_data};
    end

    assign selected[index] = {WIDTH{read_slot[index]}} & slot;
  end

  // pointers, occupancy and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      last_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      full <= '0;
      out_credit <= 1'b0;
    end else begin
      arrived <= out_valid;
      last_slot <= target;
      full <= occupied & ~(read_slot & {DEPTH{pop}});
      out_credit <= pop;
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // head
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | selected[index];
    end
  end

  assign head_valid = |(occupied & read_slot);
  assign {head_kind, head_last, head_port, head_id, head_flags, head_data} = head;

endmodule
