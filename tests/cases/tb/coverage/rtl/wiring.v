// Wiring without procedural code, which has no line to cover.

module wiring (
  input  wire [3:0] count,
  output wire       top
);

  assign top = &count;

endmodule
