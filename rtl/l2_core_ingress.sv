// Core port ingress. Beats enter a skid buffer next to the pins so that the
// port ready comes from a register. At the head, the first beat of a request
// carries a link header with the port, id, op and line beside its data, so a
// WRITE takes four link beats and any other request one. The bank is decoded
// from the first beat and held for the rest of a WRITE.
module l2_core_ingress
  import l2_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,
  input  logic         open,

  // core port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [3:0]   req_id,
  input  logic [39:0]  req_addr,
  input  logic [127:0] req_data,
  input  logic         req_last,

  // to the request crossbars
  output logic [7:0]   beat_request,
  output logic         beat_last,
  output logic [41:0]  beat_header,
  output logic [127:0] beat_data,
  input  logic         beat_taken
);

  localparam int WIDTH = 1 + 1 + 2 + 4 + 34 + 128;

  logic             first_in;
  logic             head_valid;
  logic [WIDTH-1:0] head;
  logic             head_first;
  logic             head_last;
  logic [1:0]       head_op;
  logic [3:0]       head_id;
  logic [33:0]      head_line;
  logic [127:0]     head_data;
  logic             head_pop;
  logic [2:0]       held_bank;
  logic [2:0]       bank;
  logic             write;
  logic             reserved;
  logic             beat_valid;
  logic             skid_ready;

  // The registered ready is gated with a synchronized reset of its own, so
  // that it falls as soon as the reset asserts.
  assign req_ready = skid_ready & port_reset_n;

  // first beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_in <= 1'b1;
    end else if (req_valid & req_ready) begin
      first_in <= req_last;
    end
  end

  l2_skid_buffer #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .open(open),
    .in_valid(req_valid),
    .in_ready(skid_ready),
    .in_data({first_in, req_last, req_op, req_id, req_addr[ADDR_W-1:BANK_LSB], req_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data(head)
  );

  assign {head_first, head_last, head_op, head_id, head_line, head_data} = head;

  // bank of the request
  always_ff @(posedge clk) begin
    if (head_valid & head_first) begin
      held_bank <= head_line[BANK_W-1:0];
    end
  end

  assign bank = head_first ? head_line[BANK_W-1:0] : held_bank;

  // header beside the first beat
  assign write = head_op == OP_WRITE;
  assign reserved = head_first & (head_op == OP_RESERVED);
  assign beat_valid = head_valid & ~reserved;
  assign beat_request = beat_valid ? (8'b1 << bank) : 8'b0;
  assign beat_last = head_first ? ~write : head_last;
  assign beat_header = head_first ? {PORT, head_id, head_op, head_line} : 42'd0;
  assign beat_data = (head_first & ~write) ? 128'd0 : head_data;

  // a reserved op is dropped at the head
  assign head_pop = head_valid & (reserved | beat_taken);

endmodule
