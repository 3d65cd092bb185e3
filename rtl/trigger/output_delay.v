// Holds the sorter words of each crossing for a programmable number of whole crossings.
module output_delay #(
  parameter WIDTH = 41
) (
  input  wire             clock,
  input  wire             shift,    // one pulse per crossing, data is taken with it
  input  wire [WIDTH-1:0] data,
  input  wire [3:0]       delay,    // crossings
  output reg  [WIDTH-1:0] delayed   // changes two cycles after a shift
);

  // DELAY LINE
  reg [16*WIDTH-1:0] line;

  always @(posedge clock)
    if (shift)
      line <= {line[15*WIDTH-1:0], data};

  // TAP
  always @(posedge clock)
    delayed <= line[WIDTH*delay +: WIDTH];

endmodule
