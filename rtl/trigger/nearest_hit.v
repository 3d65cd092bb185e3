// Nearest fired pads at or below and above the projected pad, and how they stand in both window sets.

module nearest_hit #(
  parameter BELOW = 32,                  // offsets below the projected pad, a multiple of 8
  parameter ABOVE = 54,                  // offsets above the projected pad
  parameter INDEX = 5                    // window index bits
) (
  input  wire                   clock,
  input  wire [BELOW+ABOVE:0]   hits,    // bit n holds offset n - BELOW, masked to the search span
  input  wire [7:0]             low_0,   // bit numbers of the window starts and ends of both sets,
  input  wire [7:0]             high_0,  // one cycle after the hits
  input  wire [7:0]             low_1,
  input  wire [7:0]             high_1,
  output reg                    below_0, // the hit below counts under set 0
  output reg                    below_1,
  output reg                    above_0, // the hit above counts under set 0
  output reg                    above_1,
  output reg                    above_nearer,
  output reg                    equal,   // both hits at the same distance
  output reg  [INDEX-1:0]       below_index_0,
  output reg  [INDEX-1:0]       below_index_1,
  output reg  [INDEX-1:0]       above_index_0,
  output reg  [INDEX-1:0]       above_index_1,
  output reg  [7:0]             below_position,
  output reg  [7:0]             above_position
);

  localparam integer TOP          = BELOW + ABOVE;
  localparam integer FIRST_ABOVE  = (BELOW + 1) / 8;  // group of the first offset above
  localparam integer GROUPS_BELOW = BELOW / 8 + 1;
  localparam integer GROUPS_ABOVE = TOP / 8 - FIRST_ABOVE + 1;
  localparam integer TWICE        = 2 * BELOW;

  genvar p;

  // GROUPS OF EIGHT
  // Groups are aligned to the bit numbers, so a hit's bit number is its group and its place. Below
  // the projected pad each group keeps its highest hit, above it each keeps its lowest.
  wire [8*GROUPS_BELOW-1:0] below_bits;
  wire [8*GROUPS_ABOVE-1:0] above_bits;

  generate
    for (p = 0; p < 8 * GROUPS_BELOW; p = p + 1) begin : below_input
      if (p <= BELOW) begin : used
        assign below_bits[p] = hits[p];
      end else begin : unused
        assign below_bits[p] = 1'b0;
      end
    end
    for (p = 0; p < 8 * GROUPS_ABOVE; p = p + 1) begin : above_input
      localparam integer POSITION = 8 * FIRST_ABOVE + p;
      if (POSITION > BELOW && POSITION <= TOP) begin : used
        assign above_bits[p] = hits[POSITION];
      end else begin : unused
        assign above_bits[p] = 1'b0;
      end
    end
  endgenerate

  reg [GROUPS_BELOW-1:0]   below_found_1;
  reg [3*GROUPS_BELOW-1:0] below_place_1;
  reg [GROUPS_ABOVE-1:0]   above_found_1;
  reg [3*GROUPS_ABOVE-1:0] above_place_1;

  integer below_group;
  integer below_bit;
  integer above_group;
  integer above_bit;

  always @(posedge clock)
    for (below_group = 0; below_group < GROUPS_BELOW; below_group = below_group + 1) begin
      below_found_1[below_group] <= |below_bits[8*below_group +: 8];
      below_place_1[3*below_group +: 3] <= 3'd0;
      for (below_bit = 0; below_bit < 8; below_bit = below_bit + 1)
        if (below_bits[8*below_group + below_bit])
          below_place_1[3*below_group +: 3] <= below_bit[2:0];
    end

  always @(posedge clock)
    for (above_group = 0; above_group < GROUPS_ABOVE; above_group = above_group + 1) begin
      above_found_1[above_group] <= |above_bits[8*above_group +: 8];
      above_place_1[3*above_group +: 3] <= 3'd0;
      for (above_bit = 7; above_bit >= 0; above_bit = above_bit - 1)
        if (above_bits[8*above_group + above_bit])
          above_place_1[3*above_group +: 3] <= above_bit[2:0];
    end

  // NEAREST GROUP
  // Without a hit above, the position is all ones and lies past every window end.
  reg       below_found;
  reg [7:0] below;
  reg [7:0] above;
  integer   m;
  integer   n;

  always @* begin
    below_found = |below_found_1;
    below = 8'd0;
    for (m = 0; m < GROUPS_BELOW; m = m + 1)
      if (below_found_1[m])
        below = {m[4:0], below_place_1[3*m +: 3]};
  end

  always @* begin
    above = 8'hff;
    for (n = FIRST_ABOVE + GROUPS_ABOVE - 1; n >= FIRST_ABOVE; n = n - 1)
      if (above_found_1[n - FIRST_ABOVE])
        above = {n[4:0], above_place_1[3*(n - FIRST_ABOVE) +: 3]};
  end

  // MEMBERSHIP, DISTANCE AND INDICES
  // The hit below counts under a set when it lies at or above the set's start, the hit above when
  // it lies below the set's end. The sum of both bit numbers against twice the projected pad's bit
  // number compares their distances without a subtraction of each.
  wire [8:0] sum = {1'b0, above} + {1'b0, below};

  always @(posedge clock) begin
    below_0        <= {below_found, below} >= {1'b1, low_0};
    below_1        <= {below_found, below} >= {1'b1, low_1};
    above_0        <= above < high_0;
    above_1        <= above < high_1;
    above_nearer   <= sum < TWICE[8:0];
    equal          <= sum == TWICE[8:0];
    below_index_0  <= below[INDEX-1:0] - low_0[INDEX-1:0];
    below_index_1  <= below[INDEX-1:0] - low_1[INDEX-1:0];
    above_index_0  <= above[INDEX-1:0] - low_0[INDEX-1:0];
    above_index_1  <= above[INDEX-1:0] - low_1[INDEX-1:0];
    below_position <= below;
    above_position <= above;
  end

endmodule
