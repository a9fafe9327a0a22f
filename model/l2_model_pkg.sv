// Reference model of Culion-L2 as seen at its ports
package l2_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import l2_pkg::*;

  typedef logic [33:0] line_t;
  typedef logic [LINE_W-1:0] line_data_t;

  `include "l2_version.svh"
  `include "l2_line.svh"
  `include "l2_model.svh"
endpackage
