// Port lists of cells that the proof maps later: the ASAP7 clock gate and
// the property cells of formal/formal_properties.v
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module formal_assert (
  input  logic enable,
  input  logic holds
);
endmodule

module formal_assume (
  input  logic enable,
  input  logic holds
);
endmodule

module formal_cover (
  input  logic holds
);
endmodule
