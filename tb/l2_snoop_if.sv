// Snoop port
interface l2_snoop_if (
  input logic clk
);
  // driven by the bench
  logic         req_valid;
  logic [1:0]   req_op;
  logic [3:0]   req_id;
  logic [39:0]  req_addr;
  logic         rsp_ready;

  // driven by the design
  logic         req_ready;
  logic         rsp_valid;
  logic [3:0]   rsp_id;
  logic         rsp_hit;
  logic         rsp_dirty;
  logic         rsp_err;
  logic [127:0] rsp_data;
  logic         rsp_last;

  // design inputs, copied at the falling edge as in the core port
  logic         pin_req_valid;
  logic [1:0]   pin_req_op;
  logic [3:0]   pin_req_id;
  logic [39:0]  pin_req_addr;
  logic         pin_rsp_ready;

  always @(negedge clk) begin
    pin_req_valid <= req_valid;
    pin_req_op <= req_op;
    pin_req_id <= req_id;
    pin_req_addr <= req_addr;
    pin_rsp_ready <= rsp_ready;
  end
endinterface
