// Memory-side port
interface l2_mem_if (
  input logic clk
);
  // driven by the bench
  logic         req_ready;
  logic         rsp_valid;
  logic [4:0]   rsp_id;
  logic [127:0] rsp_data;
  logic         rsp_last;
  logic         rsp_excl;
  logic         rsp_err;

  // driven by the design
  logic         req_valid;
  logic [1:0]   req_op;
  logic [4:0]   req_id;
  logic [39:0]  req_addr;
  logic [127:0] req_data;
  logic         req_last;
  logic         rsp_ready;

  // design inputs, copied at the falling edge as in the core port
  logic         pin_req_ready;
  logic         pin_rsp_valid;
  logic [4:0]   pin_rsp_id;
  logic [127:0] pin_rsp_data;
  logic         pin_rsp_last;
  logic         pin_rsp_excl;
  logic         pin_rsp_err;

  always @(negedge clk) begin
    pin_req_ready <= req_ready;
    pin_rsp_valid <= rsp_valid;
    pin_rsp_id <= rsp_id;
    pin_rsp_data <= rsp_data;
    pin_rsp_last <= rsp_last;
    pin_rsp_excl <= rsp_excl;
    pin_rsp_err <= rsp_err;
  end
endinterface
