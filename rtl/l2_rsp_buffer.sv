// Buffer of one outbound class of one bank at the top. Its slots are written
// straight from the outbound link pins, one slot a beat, and the bank may only
// send when it holds a credit for a free slot. Each cycle the free slot after
// the last beat is clocked whether or not a beat arrives, so the pins drive the
// slot flops directly and the slot clock gates are enabled from registers
// alone. A credit pulse goes back for every beat read out.
module l2_rsp_buffer #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 137
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // beats of this class from the link
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  // head beat
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic [DEPTH-1:0]            full;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            last_slot;
  logic [DEPTH-1:0]            target;
  logic [DEPTH-1:0]            read_slot;
  logic                        arrived;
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
      slot <= in_data;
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
      credit <= 1'b0;
    end else begin
      arrived <= in_valid;
      last_slot <= target;
      full <= occupied & ~(read_slot & {DEPTH{pop}});
      credit <= pop;
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | selected[index];
    end
  end

  assign head_valid = |(occupied & read_slot);

  // a beat arrives only with a credit for a free slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid & (|(target & occupied))));
      assert (!(pop & ~head_valid));
    end
  end

endmodule
