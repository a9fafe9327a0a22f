module l2_bank
  import l2_pkg::*;
#(
  parameter int HOLD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // inbound link from the top
  input  logic         in_valid,
  input  logic [1:0]   in_class,
  input  logic         in_last,
  input  logic [3:0]   in_info,
  input  logic [127:0] in_data,
  output logic [1:0]   in_credit,

  // outbound link to the top
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic [1:0]   out_port,
  output logic [3:0]   out_id,
  output logic [2:0]   out_flags,
  output logic [127:0] out_data,
  input  logic         out_credit,

  // wake token
  output logic         wake_req,
  output logic         wake_class,
  input  logic         wake_grant,

  // configuration, static between transfers
  input  logic         cfg_sleep_en,
  input  logic [15:0]  cfg_tick_interval,
  input  logic [3:0]   cfg_decay_limit,
  input  logic [5:0]   cfg_wake_time,
  input  logic         cfg_inject,

  output logic         init_done
);

endmodule
