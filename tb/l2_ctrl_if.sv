// Clocks, resets and scan inputs that the tests drive
interface l2_ctrl_if (
  input logic clk,
  input logic pclk
);
  logic rst_n;
  logic presetn;
  logic pclk_run;
  logic scan_en;
endinterface
