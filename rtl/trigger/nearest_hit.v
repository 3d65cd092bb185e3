// Nearest fired pads at or below and above the projected pad, and how they stand in both window sets.

module nearest_hit #(
  parameter BELOW = 32,                  // offsets below the projected pad, a power of two from 16
  parameter ABOVE = 54,                  // offsets above the projected pad
  parameter INDEX = 5                    // window index bits
) (
  input  wire                   clock,
  input  wire [BELOW+ABOVE:0]   hits,    // bit n holds offset n - BELOW, masked to the search span
  input  wire [7:0]             low_0,   // bit numbers of the window starts and ends of both sets,
  input  wire [7:0]             high_0,  // one cycle after the hits
  input  wire [7:0]             low_1,
  input  wire [7:0]             high_1,
  output reg  [7:0]             standing,      // hits of both sets, see STANDING below
  output reg  [7:0]             standing_copy, // the same for the other station's set choice
  output reg  [INDEX-1:0]       below_index_0,
  output reg  [INDEX-1:0]       below_index_1,
  output reg  [INDEX-1:0]       above_index_0,
  output reg  [INDEX-1:0]       above_index_1,
  output reg  [7:0]             below_position,
  output reg  [7:0]             above_position
);

  localparam integer TOP          = BELOW + ABOVE;
  localparam integer SIZE         = 16;                  // pads per group
  localparam integer PLACE        = 4;                   // place bits in a group
  localparam integer FIRST_ABOVE  = (BELOW + 1) / SIZE;  // group of the first offset above
  localparam integer GROUPS_BELOW = BELOW / SIZE + 1;
  localparam integer GROUPS_ABOVE = TOP / SIZE - FIRST_ABOVE + 1;
  localparam integer TWICE        = 2 * BELOW;
  localparam integer SUM_BITS     = $clog2(TWICE);

  // POWER OF TWO CHECK
  generate
    if ((BELOW & (BELOW - 1)) != 0) begin : below_not_power_of_two
      $fatal(1, "nearest_hit: BELOW must be a power of two");
    end
  endgenerate

  genvar p;

  // GROUPS OF SIXTEEN
  // Groups are aligned to the bit numbers, so a hit's bit number is its group and its place. Below
  // the projected pad each group keeps its highest hit, above it each keeps its lowest. Groups of
  // sixteen leave at most four groups a side to the select, which keeps the next stage short.
  wire [SIZE*GROUPS_BELOW-1:0] below_bits;
  wire [SIZE*GROUPS_ABOVE-1:0] above_bits;

  generate
    for (p = 0; p < SIZE * GROUPS_BELOW; p = p + 1) begin : below_input
      if (p <= BELOW) begin : used
        assign below_bits[p] = hits[p];
      end else begin : unused
        assign below_bits[p] = 1'b0;
      end
    end
    for (p = 0; p < SIZE * GROUPS_ABOVE; p = p + 1) begin : above_input
      localparam integer POSITION = SIZE * FIRST_ABOVE + p;
      if (POSITION > BELOW && POSITION <= TOP) begin : used
        assign above_bits[p] = hits[POSITION];
      end else begin : unused
        assign above_bits[p] = 1'b0;
      end
    end
  endgenerate

  // Each group also registers whether it is the nearest group with a hit, so the select in the
  // next stage is one AND-OR level per bit and not a priority chain.
  wire [GROUPS_BELOW-1:0]      below_any;
  wire [GROUPS_ABOVE-1:0]      above_any;
  reg  [GROUPS_BELOW-1:0]      below_first_1;
  reg  [PLACE*GROUPS_BELOW-1:0] below_place_1;
  reg  [GROUPS_ABOVE-1:0]      above_first_1;
  reg  [PLACE*GROUPS_ABOVE-1:0] above_place_1;

  wire [GROUPS_BELOW-1:0]      below_nearer_any;  // a hit in a group nearer the projected pad
  wire [GROUPS_ABOVE-1:0]      above_nearer_any;

  genvar g;
  generate
    for (g = 0; g < GROUPS_BELOW; g = g + 1) begin : below_group_hit
      assign below_any[g] = |below_bits[SIZE*g +: SIZE];
      if (g == GROUPS_BELOW - 1) begin : nearest
        assign below_nearer_any[g] = 1'b0;
      end else begin : farther
        assign below_nearer_any[g] = |below_any[GROUPS_BELOW-1:g+1];
      end
    end
    for (g = 0; g < GROUPS_ABOVE; g = g + 1) begin : above_group_hit
      assign above_any[g] = |above_bits[SIZE*g +: SIZE];
      if (g == 0) begin : nearest
        assign above_nearer_any[g] = 1'b0;
      end else begin : farther
        assign above_nearer_any[g] = |above_any[g-1:0];
      end
    end
  endgenerate

  integer below_group;
  integer below_bit;
  integer above_group;
  integer above_bit;

  always @(posedge clock)
    for (below_group = 0; below_group < GROUPS_BELOW; below_group = below_group + 1) begin
      below_first_1[below_group] <= below_any[below_group] && !below_nearer_any[below_group];
      below_place_1[PLACE*below_group +: PLACE] <= {PLACE{1'b0}};
      for (below_bit = 0; below_bit < SIZE; below_bit = below_bit + 1)
        if (below_bits[SIZE*below_group + below_bit])
          below_place_1[PLACE*below_group +: PLACE] <= below_bit[PLACE-1:0];
    end

  always @(posedge clock)
    for (above_group = 0; above_group < GROUPS_ABOVE; above_group = above_group + 1) begin
      above_first_1[above_group] <= above_any[above_group] && !above_nearer_any[above_group];
      above_place_1[PLACE*above_group +: PLACE] <= {PLACE{1'b0}};
      for (above_bit = SIZE - 1; above_bit >= 0; above_bit = above_bit - 1)
        if (above_bits[SIZE*above_group + above_bit])
          above_place_1[PLACE*above_group +: PLACE] <= above_bit[PLACE-1:0];
    end

  // NEAREST GROUP
  // Without a hit above, the position is all ones and lies past every window end.
  reg       below_found;
  reg [7:0] below;
  reg [7:0] above;
  integer   m;
  integer   n;

  always @* begin
    below_found = |below_first_1;
    below = 8'd0;
    for (m = 0; m < GROUPS_BELOW; m = m + 1)
      below = below | {8{below_first_1[m]}} & {m[7-PLACE:0], below_place_1[PLACE*m +: PLACE]};
  end

  always @* begin
    above = {8{above_first_1 == 0}};
    for (n = FIRST_ABOVE; n < FIRST_ABOVE + GROUPS_ABOVE; n = n + 1)
      above = above | {8{above_first_1[n - FIRST_ABOVE]}} &
                      {n[7-PLACE:0], above_place_1[PLACE*(n - FIRST_ABOVE) +: PLACE]};
  end

  // MEMBERSHIP, DISTANCE AND INDICES
  // The hit below counts under a set when it lies at or above the set's start, the hit above when
  // it lies below the set's end. The sum of both bit numbers against twice the projected pad's bit
  // number compares their distances without a subtraction of each. The hit below lies under twice
  // that bit number, so the hit above is nearer when its upper bits are zero and the sum of the
  // lower bits does not carry, which keeps the carry chain short. The equal test on the sum is
  // registered as three matches of three bits each and joined by the set choice, since the whole
  // test after the group select and the adder misses the clock.
  wire [SUM_BITS:0] low_sum = {1'b0, above[SUM_BITS-1:0]} + {1'b0, below[SUM_BITS-1:0]};
  wire [8:0]        sum     = {1'b0, above} + {1'b0, below};

  wire below_0 = {below_found, below} >= {1'b1, low_0};
  wire below_1 = {below_found, below} >= {1'b1, low_1};
  wire above_0 = above < high_0;
  wire above_1 = above < high_1;
  wire nearer  = above[7:SUM_BITS] == 0 && !low_sum[SUM_BITS];

  // STANDING
  // Bits 0 and 1 show that the hit below counts under set 0 and set 1, bits 2 and 3 the same for
  // the hit above, bit 4 that the hit above is nearer and bits 5 to 7 the matches of the equal
  // test. The kept hits follow from these after the register, which leaves the carry chains
  // without a LUT behind them.
  wire [7:0] standing_next = {sum[8:6] == TWICE[8:6], sum[5:3] == TWICE[5:3], sum[2:0] == TWICE[2:0],
                              nearer, above_1, above_0, below_1, below_0};

  // The copy goes to the set choice beside the other station, which the placer sets far away, so
  // each set choice has one long route. The keeps stop synthesis from merging the two.
  (* keep *)
  always @(posedge clock)
    standing <= standing_next;

  (* keep *)
  always @(posedge clock)
    standing_copy <= standing_next;

  always @(posedge clock) begin
    below_index_0  <= below[INDEX-1:0] - low_0[INDEX-1:0];
    below_index_1  <= below[INDEX-1:0] - low_1[INDEX-1:0];
    above_index_0  <= above[INDEX-1:0] - low_0[INDEX-1:0];
    above_index_1  <= above[INDEX-1:0] - low_1[INDEX-1:0];
    below_position <= below;
    above_position <= above;
  end

endmodule
