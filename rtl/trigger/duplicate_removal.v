// Keeps the best candidate of a crossing and the best one that shares no kept M1 or M2 pad with it.
module duplicate_removal #(
  parameter LATENCY = 7                  // records_valid to valid, must equal the pipeline below
) (
  input  wire             clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [64*34-1:0] records,       // record of seed i at [34*i +: 34], seed field unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire             records_valid, // pulses at least three cycles apart, records held meanwhile
  output reg  [19:0]      best,
  output wire [19:0]      second,
  output reg              valid
);

  localparam integer PIPELINE = 7;

  // LATENCY CHECK
  generate
    if (LATENCY != PIPELINE) begin : latency_differs
      $fatal(1, "duplicate_removal: LATENCY differs from the pipeline depth");
    end
  endgenerate

  // VALID PIPELINE
  reg [PIPELINE-1:1] stage_valid;

  always @(posedge clock)
    stage_valid <= {stage_valid[PIPELINE-2:1], records_valid};

  // ITEMS
  // Items are {pads, border, bend, charge, pT}. The seed field is not carried, because
  // the record layout makes it equal to the position of the record.
  // The records come from the slices' output registers, so the first round reads them
  // without a register of its own. They hold until the next pulse, and the held copy
  // takes them in the last cycle to keep the crossing for the pad compare and the second tournament.
  wire [64*28-1:0] items;
  reg  [64*28-1:0] held_items;

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : strip
      assign items[28*k +: 28] = {records[34*k+15 +: 19], records[34*k +: 9]};
    end
  endgenerate

  always @(posedge clock)
    if (stage_valid[2])
      held_items <= items;

  // FIRST TOURNAMENT
  // The pT code is the key and each round adds two bits of the winner's position on top.
  wire [16*30-1:0] first_quarter;
  wire [4*32-1:0]  first_sixteenth;
  wire [33:0]      first;

  generate
    for (k = 0; k < 16; k = k + 1) begin : first_round_one
      tournament_group #(.WIDTH(28), .KEY(8), .GATED(0)) group (
        .clock(clock), .enable(1'b1), .items(items[4*28*k +: 4*28]), .winner(first_quarter[30*k +: 30]));
    end

    for (k = 0; k < 4; k = k + 1) begin : first_round_two
      tournament_group #(.WIDTH(30), .KEY(8), .GATED(0)) group (
        .clock(clock), .enable(1'b1), .items(first_quarter[4*30*k +: 4*30]), .winner(first_sixteenth[32*k +: 32]));
    end
  endgenerate

  tournament_group #(.WIDTH(32), .KEY(8), .GATED(0)) first_round_three (
    .clock(clock), .enable(1'b1), .items(first_sixteenth), .winner(first));

  // Winner fields are {seed, pads, border, bend, charge, pT}.
  wire [13:0] first_pads = first[27:14];
  wire [19:0] first_word = {first[13:9], first[33:28], first[8:0]};

  // PAD COMPARE
  // A candidate that keeps the winner's M1 or M2 pad drops out, the winner with it. An empty record
  // drops out too, so its pads never matter. The nonzero flag is held with the items, and the keeps
  // make each pad match its own two LUT levels, so the winner's long route to the 64 compares meets
  // three levels where synthesis gave five.
  reg [63:0] held_nonzero;
  reg [63:0] eligible;

  generate
    for (k = 0; k < 64; k = k + 1) begin : compare
      wire [6:0] m1_pad = held_items[28*k+14 +: 7];
      wire [6:0] m2_pad = held_items[28*k+21 +: 7];

      (* keep *) wire m1_shared = m1_pad == first_pads[6:0];
      (* keep *) wire m2_shared = m2_pad == first_pads[13:7];

      always @(posedge clock) begin
        if (stage_valid[2])
          held_nonzero[k] <= items[28*k +: 8] != 8'd0;

        eligible[k] <= held_nonzero[k] && !m1_shared && !m2_shared;
      end
    end
  endgenerate

  // SECOND TOURNAMENT
  // Items are {border, bend, charge, eligible, pT} with eligible and pT as key,
  // and the last round sends zero when no eligible candidate is left.
  wire [64*15-1:0] second_leaves;
  wire [16*17-1:0] second_quarter;
  wire [4*19-1:0]  second_sixteenth;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0]      runner_up;  // eligible flag unused after the gated round
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (k = 0; k < 64; k = k + 1) begin : second_leaf
      assign second_leaves[15*k +: 15] = {held_items[28*k+8 +: 6], eligible[k], held_items[28*k +: 8]};
    end

    for (k = 0; k < 16; k = k + 1) begin : second_round_one
      tournament_group #(.WIDTH(15), .KEY(9), .GATED(0)) group (
        .clock(clock), .enable(1'b1), .items(second_leaves[4*15*k +: 4*15]), .winner(second_quarter[17*k +: 17]));
    end

    for (k = 0; k < 4; k = k + 1) begin : second_round_two
      tournament_group #(.WIDTH(17), .KEY(9), .GATED(0)) group (
        .clock(clock), .enable(1'b1), .items(second_quarter[4*17*k +: 4*17]), .winner(second_sixteenth[19*k +: 19]));
    end
  endgenerate

  tournament_group #(.WIDTH(19), .KEY(9), .GATED(1)) second_round_three (
    .clock(clock), .enable(stage_valid[PIPELINE-1]), .items(second_sixteenth), .winner(runner_up));

  // OUTPUTS
  // The last round holds the second candidate until the next crossing. A winner with a zero pT
  // code is an empty record whose other fields may be set, so it is sent as zero.
  reg [19:0] held_best;

  always @(posedge clock) begin
    if (stage_valid[3])
      held_best <= first[7:0] != 8'd0 ? first_word : 20'd0;

    if (stage_valid[PIPELINE-1])
      best <= held_best;

    valid <= stage_valid[PIPELINE-1];
  end

  // Winner fields are {seed, border, bend, charge, eligible, pT}.
  assign second = {runner_up[14:10], runner_up[20:15], runner_up[9], runner_up[7:0]};

endmodule

/* verilator lint_off DECLFILENAME */
// Best of four items by the key in their low bits, the lowest position on a tie.
// All six compares run side by side, so a round costs one compare and two multiplexer levels.
module tournament_group #(
  parameter WIDTH = 28,
  parameter KEY = 8,
  parameter GATED = 0   // the key's top bit must be set for an item to be sent
) (
  input  wire               clock,
  input  wire               enable,
  input  wire [4*WIDTH-1:0] items,
  output reg  [WIDTH+1:0]   winner  // {position, item}
);

  wire [WIDTH-1:0] item0 = items[0 +: WIDTH];
  wire [WIDTH-1:0] item1 = items[WIDTH +: WIDTH];
  wire [WIDTH-1:0] item2 = items[2*WIDTH +: WIDTH];
  wire [WIDTH-1:0] item3 = items[3*WIDTH +: WIDTH];

  // COMPARES
  // A compare is written as the borrow of a subtraction, which maps onto the carry chain alone.
  // Written as a > b it takes six more LUT4 and up to four LUT levels after the chain.
  // The keep attributes stop ABC from folding the compares into the multiplexers.
  wire [KEY:0] difference10 = {1'b0, item0[KEY-1:0]} - {1'b0, item1[KEY-1:0]};
  wire [KEY:0] difference32 = {1'b0, item2[KEY-1:0]} - {1'b0, item3[KEY-1:0]};
  wire [KEY:0] difference20 = {1'b0, item0[KEY-1:0]} - {1'b0, item2[KEY-1:0]};
  wire [KEY:0] difference21 = {1'b0, item1[KEY-1:0]} - {1'b0, item2[KEY-1:0]};
  wire [KEY:0] difference30 = {1'b0, item0[KEY-1:0]} - {1'b0, item3[KEY-1:0]};
  wire [KEY:0] difference31 = {1'b0, item1[KEY-1:0]} - {1'b0, item3[KEY-1:0]};

  (* keep *) wire above10 = difference10[KEY];
  (* keep *) wire above32 = difference32[KEY];
  (* keep *) wire above20 = difference20[KEY];
  (* keep *) wire above21 = difference21[KEY];
  (* keep *) wire above30 = difference30[KEY];
  (* keep *) wire above31 = difference31[KEY];

  // PAIR WINNERS
  wire [WIDTH-1:0] lower = above10 ? item1 : item0;
  wire [WIDTH-1:0] upper = above32 ? item3 : item2;

  // FINAL
  (* keep *) wire upper_wins = above32 ? (above10 ? above31 : above30) : (above10 ? above21 : above20);
  wire [WIDTH-1:0] best = upper_wins ? upper : lower;
  wire sent = GATED ? best[KEY-1] : 1'b1;

  always @(posedge clock)
    if (enable)
      winner <= sent ? {upper_wins, upper_wins ? above32 : above10, best} : {(WIDTH+2){1'b0}};

endmodule
/* verilator lint_on DECLFILENAME */
