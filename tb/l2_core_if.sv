// One core port
interface l2_core_if (
  input logic clk
);
  // driven by the bench
  logic         req_valid;
  logic [1:0]   req_op;
  logic [3:0]   req_id;
  logic [39:0]  req_addr;
  logic [127:0] req_data;
  logic         req_last;
  logic         rsp_ready;

  // driven by the design
  logic         req_ready;
  logic         rsp_valid;
  logic [3:0]   rsp_id;
  logic [127:0] rsp_data;
  logic         rsp_last;
  logic         rsp_err;

  // The design takes its inputs from copies made here at the falling edge,
  // so that no design input is written from a class. In Verilator the logic
  // of the design did not always see writes through a virtual interface,
  // which gave wrong snoop answers.
  logic         pin_req_valid;
  logic [1:0]   pin_req_op;
  logic [3:0]   pin_req_id;
  logic [39:0]  pin_req_addr;
  logic [127:0] pin_req_data;
  logic         pin_req_last;
  logic         pin_rsp_ready;

  always @(negedge clk) begin
    pin_req_valid <= req_valid;
    pin_req_op <= req_op;
    pin_req_id <= req_id;
    pin_req_addr <= req_addr;
    pin_req_data <= req_data;
    pin_req_last <= req_last;
    pin_rsp_ready <= rsp_ready;
  end
endinterface
