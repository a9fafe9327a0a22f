// Memory-side request port. Banks take turns in round-robin order, one whole
// message at a time, and the port is driven from a skid buffer so that
// mem_req_ready stays next to the pins. A read goes out as the bank's header
// beat with zero data, and a write-back as its four data beats, each carrying
// the address, op and id that its header brought. A bank's beats may come
// with gaps, and the port then waits for them.
module l2_mem_mux
  import l2_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // bank buffer heads
  input  logic [7:0]        head_valid,
  input  logic [7:0]        head_last,
  input  logic [7:0][127:0] head_data,
  output logic [7:0]        pop,

  // memory-side request port
  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic [1:0]        mem_req_op,
  output logic [4:0]        mem_req_id,
  output logic [39:0]       mem_req_addr,
  output logic [127:0]      mem_req_data,
  output logic              mem_req_last
);

  logic [7:0]   allowed;
  logic [7:0]   pick;
  logic         locked;
  logic [7:0]   holder;
  logic         space;
  logic         taken;
  logic         header;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [2:0]   bank;
  logic [1:0]   message_op;
  logic [4:0]   message_id;
  logic [39:0]  message_addr;
  logic         push;
  logic [1:0]   push_op;
  logic [4:0]   push_id;
  logic [39:0]  push_addr;
  logic [127:0] push_data;

  // bank selection, held for a whole message
  assign allowed = locked ? (head_valid & holder) : head_valid;

  l2_rr_arbiter #(
    .N(8)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(allowed),
    .advance(taken & ~locked),
    .grant(pick)
  );

  assign pop = space ? pick : 8'd0;
  assign taken = |pop;
  assign header = ~locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (taken) begin
      locked <= ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      holder <= pick;
    end
  end

  // beat mux
  always_comb begin
    beat_last = 1'b0;
    beat_data = '0;
    for (int index = 0; index < BANKS; index++) begin
      beat_last = beat_last | (pick[index] & head_last[index]);
      beat_data = beat_data | ({128{pick[index]}} & head_data[index]);
    end
  end

  assign bank = {|(pick & 8'hf0), |(pick & 8'hcc), |(pick & 8'haa)};

  // header fields, kept for the data beats of a write-back
  always_ff @(posedge clk) begin
    if (taken & header) begin
      message_op <= beat_data[41:40];
      message_id <= {bank, beat_data[43:42]};
      message_addr <= beat_data[39:0];
    end
  end

  // port beat
  assign push = taken & (beat_last | ~header);
  assign push_op = header ? beat_data[41:40] : message_op;
  assign push_id = header ? {bank, beat_data[43:42]} : message_id;
  assign push_addr = header ? beat_data[39:0] : message_addr;
  assign push_data = header ? 128'd0 : beat_data;

  l2_skid_buffer #(
    .WIDTH(176),
    .RESET_BITS(8)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .open(1'b1),
    .in_valid(push),
    .in_ready(space),
    .in_data({push_addr, push_data, push_op, push_id, beat_last}),
    .out_valid(mem_req_valid),
    .out_ready(mem_req_ready),
    .out_data({mem_req_addr, mem_req_data, mem_req_op, mem_req_id, mem_req_last})
  );

endmodule
