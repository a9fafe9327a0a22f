// APB slave port with its clock
interface l2_apb_if (
  input logic pclk
);
  // driven by the bench
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;

  // driven by the design
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // design inputs, copied at the falling edge of pclk as in the core port
  logic        pin_psel;
  logic        pin_penable;
  logic        pin_pwrite;
  logic [11:0] pin_paddr;
  logic [31:0] pin_pwdata;

  always @(negedge pclk) begin
    pin_psel <= psel;
    pin_penable <= penable;
    pin_pwrite <= pwrite;
    pin_paddr <= paddr;
    pin_pwdata <= pwdata;
  end
endinterface
