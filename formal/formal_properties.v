// Property cells, read by the native Verilog frontend in place of the empty
// ones that slang elaborates
module formal_assert (
  input enable,
  input holds
);
  always @* if (enable) assert (holds);
endmodule

module formal_assume (
  input enable,
  input holds
);
  always @* if (enable) assume (holds);
endmodule

module formal_cover (
  input holds
);
  always @* cover (holds);
endmodule
