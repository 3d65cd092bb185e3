// Keeps the hits at positions low to high - 1 by thermometer codes registered a cycle ahead of the hits.

module window_mask #(
  parameter SIZE  = 87,
  parameter SPLIT = -1    // positions up to SPLIT check only high and the others only low, -1 checks both
) (
  input  wire            clock,
  input  wire [7:0]      low,      // bounds for the hits of the next cycle
  input  wire [7:0]      high,
  input  wire [SIZE-1:0] hits,
  output wire [SIZE-1:0] window
);

  localparam integer GROUPS = (SIZE + 7) / 8;

  // THERMOMETER CODES
  // Position n is at or above a value when its group of eight is above the value's group, or is the
  // same group and its place in the group is at or above.
  // A split mask leaves part of each code unused.
  /* verilator lint_off UNUSEDSIGNAL */
  reg [GROUPS-1:0] low_group_above;
  reg [GROUPS-1:0] low_group_equal;
  reg [7:0]        low_place;
  reg [GROUPS-1:0] high_group_above;
  reg [GROUPS-1:0] high_group_equal;
  reg [7:0]        high_place;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clock) begin
    low_group_above  <= {{GROUPS-1{1'b1}}, 1'b0} << low[7:3];
    low_group_equal  <= {{GROUPS-1{1'b0}}, 1'b1} << low[7:3];
    low_place        <= 8'hff << low[2:0];
    high_group_above <= {{GROUPS-1{1'b1}}, 1'b0} << high[7:3];
    high_group_equal <= {{GROUPS-1{1'b0}}, 1'b1} << high[7:3];
    high_place       <= 8'hff << high[2:0];
  end

  // MASK
  wire [SIZE-1:0] at_or_above_low;
  wire [SIZE-1:0] below_high;

  genvar n;
  generate
    for (n = 0; n < SIZE; n = n + 1) begin : position
      if (SPLIT < 0 || n > SPLIT) begin : low_bound
        assign at_or_above_low[n] = low_group_above[n/8] || low_group_equal[n/8] && low_place[n%8];
      end else begin : open_below
        assign at_or_above_low[n] = 1'b1;
      end

      if (SPLIT < 0 || n <= SPLIT) begin : high_bound
        assign below_high[n] = !(high_group_above[n/8] || high_group_equal[n/8] && high_place[n%8]);
      end else begin : open_above
        assign below_high[n] = 1'b1;
      end

      assign window[n] = hits[n] && at_or_above_low[n] && below_high[n];
    end
  endgenerate

endmodule
