// Holds the sorter words of each crossing for a programmable number of whole crossings.
module output_delay #(
  parameter WIDTH = 41
) (
  input  wire             clock,
  input  wire             shift,    // one pulse per crossing, data is taken with it
  input  wire [WIDTH-1:0] data,
  input  wire [3:0]       delay,    // crossings
  output reg  [WIDTH-1:0] delayed   // changes one cycle after a shift
);

  // DELAY LINE
  // Entry k holds the word of k + 1 crossings ago, and the new word itself is tap 0.
  reg  [15*WIDTH-1:0] line;
  wire [16*WIDTH-1:0] taps = {line, data};

  always @(posedge clock)
    if (shift) begin
      line    <= {line[14*WIDTH-1:0], data};
      delayed <= taps[WIDTH*delay +: WIDTH];
    end

endmodule
