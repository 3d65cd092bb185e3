// Counter with a constant function, the stand-in RTL of the coverage check's self-test.

module counter (
  input  wire       clock,
  input  wire       reset,
  input  wire       enable,
  output reg  [3:0] count
);

  function integer top_value(input integer bits);
    begin
      top_value = (1 << bits) - 1;
    end
  endfunction

  localparam integer TOP = top_value(4);

  always @(posedge clock) begin
    if (reset)
      count <= 4'd0;
    else if (enable && count != TOP)
      count <= count + 4'd1;
    else if (enable)
      count <= 4'd0;
  end

endmodule
