// One search engine, taking seeds ENGINE, ENGINE + 3 and ENGINE + 6 of a slice in slots 0 to 2.

module search_engine #(
  parameter SLICE  = 0,
  parameter ENGINE = 0
) (
  input  wire            clock,
  input  wire            crossing_start,
  input  wire            charge_windows,  // taken at the crossing start, held through its three slots
  input  wire [3*66-1:0] entries,         // decoded window entries of this engine's seeds by slot
  input  wire [86:0]     m1_relative,     // M1 offsets -32 to 54 around the seed, one cycle after its slot
  input  wire [46:0]     m2_relative,     // M2 offsets -16 to 30 around the seed, one cycle after its slot
  input  wire [7:0]      m3_pads,
  input  wire [38:0]     m4_pads,
  input  wire [18:0]     m5_pads,
  output wire [12:0]     momentum_address,
  input  wire [8:0]      momentum_word,
  output wire [33:0]     record,          // not yet cleared when rejected
  output wire            candidate,       // all stations hit, before the pT test
  output wire            accepted
);

  genvar t;
  genvar n;

  // SLOT INPUT SELECTION
  wire [3*23-1:0] m4_choices;
  wire [3*11-1:0] m5_choices;
  wire [2:0]      m3_choices;

  generate
    for (t = 0; t < 3; t = t + 1) begin : choice
      localparam integer SEED = 8 * SLICE + ENGINE + 3 * t;

      if (ENGINE + 3 * t < 8) begin : seed
        assign m3_choices[t] = m3_pads[ENGINE + 3 * t];
      end else begin : empty
        assign m3_choices[t] = 1'b0;
      end

      for (n = 0; n < 23; n = n + 1) begin : m4
        localparam integer INDEX = (SEED >> 1) + n - 5;
        if (INDEX >= 0 && INDEX <= 38) begin : pad
          assign m4_choices[23 * t + n] = m4_pads[INDEX];
        end else begin : outside
          assign m4_choices[23 * t + n] = 1'b0;
        end
      end

      for (n = 0; n < 11; n = n + 1) begin : m5
        localparam integer INDEX = (SEED >> 2) + n - 3;
        if (INDEX >= 0 && INDEX <= 18) begin : pad
          assign m5_choices[11 * t + n] = m5_pads[INDEX];
        end else begin : outside
          assign m5_choices[11 * t + n] = 1'b0;
        end
      end
    end
  endgenerate

  // SLOT COUNTER AND CHARGE WINDOWS
  // Each engine counts the grid slots and takes CHARGE_WINDOWS itself, so its slot multiplexers and
  // set choice hang on registers beside them and not on copies shared with the other engines. The
  // keep on the process stops synthesis from merging the registers, which a keep on the signal
  // does not.
  reg [1:0] slot;
  reg       charge_0;

  (* keep *)
  always @(posedge clock) begin
    slot     <= crossing_start || slot == 2'd2 ? {1'b0, crossing_start} : slot + 2'd1;
    charge_0 <= charge_windows;
  end

  // NEXT ENTRY
  // Entries only change while the trigger is stopped, so the entry of the next slot is taken one
  // cycle early and its window bounds are decoded in the slot's own cycle. After a crossing start
  // off the grid the first crossing takes wrong entries, and that crossing is wrong anyway.
  reg [65:0] entry_next;

  always @(posedge clock)
    case (slot)
      2'd0:    entry_next <= entries[131:66];
      2'd1:    entry_next <= entries[197:132];
      default: entry_next <= entries[65:0];
    endcase

  // Window bounds are bit numbers of the relative vectors, the window covering low to high - 1.
  wire [5:0] m1_low            = entry_next[5:0];
  wire [6:0] m1_high           = entry_next[12:6];
  wire [4:0] m2_low            = entry_next[17:13];
  wire [5:0] m2_high           = entry_next[23:18];
  wire [3:0] m4_low            = entry_next[27:24];
  wire [4:0] m4_high           = entry_next[32:28];
  wire [2:0] m5_low            = entry_next[35:33];
  wire [3:0] m5_high           = entry_next[39:36];
  wire [5:0] m1_low_alternate  = entry_next[45:40];
  wire [6:0] m1_high_alternate = entry_next[52:46];
  wire [4:0] m2_low_alternate  = entry_next[57:53];
  wire [5:0] m2_high_alternate = entry_next[63:58];
  wire       m1_alternate_upper = entry_next[64];   // set 1 starts above set 0
  wire       m2_alternate_upper = entry_next[65];

  // SEARCH SPANS
  // Both sets share their widths, so the set with the higher start also has the higher end.
  wire [5:0] m1_span_low  = charge_windows && !m1_alternate_upper ? m1_low_alternate : m1_low;
  wire [6:0] m1_span_high = charge_windows && m1_alternate_upper ? m1_high_alternate : m1_high;
  wire [4:0] m2_span_low  = charge_windows && !m2_alternate_upper ? m2_low_alternate : m2_low;
  wire [5:0] m2_span_high = charge_windows && m2_alternate_upper ? m2_high_alternate : m2_high;

  // SLOT INPUTS AND SET BOUNDS
  reg [1:0]  slot_0;
  reg [22:0] m4_relative_0;
  reg [10:0] m5_relative_0;
  reg        m3_hit_0;
  reg [25:0] m1_bounds_0;                    // {high_alternate, low_alternate, high, low}
  reg [21:0] m2_bounds_0;

  always @(posedge clock) begin
    slot_0      <= slot;
    m1_bounds_0 <= {m1_high_alternate, m1_low_alternate, m1_high, m1_low};
    m2_bounds_0 <= {m2_high_alternate, m2_low_alternate, m2_high, m2_low};

    case (slot)
      2'd0: begin
        m4_relative_0 <= m4_choices[22:0];
        m5_relative_0 <= m5_choices[10:0];
        m3_hit_0      <= m3_choices[0];
      end
      2'd1: begin
        m4_relative_0 <= m4_choices[45:23];
        m5_relative_0 <= m5_choices[21:11];
        m3_hit_0      <= m3_choices[1];
      end
      default: begin
        m4_relative_0 <= m4_choices[68:46];
        m5_relative_0 <= m5_choices[32:22];
        m3_hit_0      <= m3_choices[2];
      end
    endcase
  end

  // WINDOW MASKS
  // M1 and M2 keep one bound on each side of the projected pad, since a hit beyond a set's start
  // never counts under it.
  wire [86:0] m1_window;
  wire [46:0] m2_window;
  wire [22:0] m4_window;
  wire [10:0] m5_window;

  window_mask #(.SIZE(87), .SPLIT(32)) m1_mask (
    .clock  (clock),
    .low    ({2'b00, m1_span_low}),
    .high   ({1'b0, m1_span_high}),
    .hits   (m1_relative),
    .window (m1_window)
  );

  window_mask #(.SIZE(47), .SPLIT(16)) m2_mask (
    .clock  (clock),
    .low    ({3'b000, m2_span_low}),
    .high   ({2'b00, m2_span_high}),
    .hits   (m2_relative),
    .window (m2_window)
  );

  window_mask #(.SIZE(23)) m4_mask (
    .clock  (clock),
    .low    ({4'b0000, m4_low}),
    .high   ({3'b000, m4_high}),
    .hits   (m4_relative_0),
    .window (m4_window)
  );

  window_mask #(.SIZE(11)) m5_mask (
    .clock  (clock),
    .low    ({5'b00000, m5_low}),
    .high   ({4'b0000, m5_high}),
    .hits   (m5_relative_0),
    .window (m5_window)
  );

  reg        confirmed_1;
  reg [1:0]  slot_1;
  reg        charge_1;
  reg [25:0] m1_bounds_1;
  reg [21:0] m2_bounds_1;

  always @(posedge clock) begin
    confirmed_1 <= m3_hit_0 && |m4_window && |m5_window;
    slot_1      <= slot_0;
    charge_1    <= charge_0;
    m1_bounds_1 <= m1_bounds_0;
    m2_bounds_1 <= m2_bounds_0;
  end

  // NEAREST HITS
  wire [7:0] m1_standing;
  wire [7:0] m1_standing_copy;
  wire [4:0] m1_below_index_0;
  wire [4:0] m1_below_index_1;
  wire [4:0] m1_above_index_0;
  wire [4:0] m1_above_index_1;
  wire [7:0] m1_below_position;
  wire [7:0] m1_above_position;
  wire [7:0] m2_standing;
  wire [7:0] m2_standing_copy;
  wire [3:0] m2_below_index_0;
  wire [3:0] m2_below_index_1;
  wire [3:0] m2_above_index_0;
  wire [3:0] m2_above_index_1;
  // M2 bit numbers stay below 64.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] m2_below_position;
  wire [7:0] m2_above_position;
  /* verilator lint_on UNUSEDSIGNAL */

  nearest_hit #(.BELOW(32), .ABOVE(54), .INDEX(5)) m1_nearest (
    .clock          (clock),
    .hits           (m1_window),
    .low_0          ({2'b00, m1_bounds_1[5:0]}),
    .high_0         ({1'b0, m1_bounds_1[12:6]}),
    .low_1          ({2'b00, m1_bounds_1[18:13]}),
    .high_1         ({1'b0, m1_bounds_1[25:19]}),
    .standing       (m1_standing),
    .standing_copy  (m1_standing_copy),
    .below_index_0  (m1_below_index_0),
    .below_index_1  (m1_below_index_1),
    .above_index_0  (m1_above_index_0),
    .above_index_1  (m1_above_index_1),
    .below_position (m1_below_position),
    .above_position (m1_above_position)
  );

  nearest_hit #(.BELOW(16), .ABOVE(30), .INDEX(4)) m2_nearest (
    .clock          (clock),
    .hits           (m2_window),
    .low_0          ({3'b000, m2_bounds_1[4:0]}),
    .high_0         ({2'b00, m2_bounds_1[10:5]}),
    .low_1          ({3'b000, m2_bounds_1[15:11]}),
    .high_1         ({2'b00, m2_bounds_1[21:16]}),
    .standing       (m2_standing),
    .standing_copy  (m2_standing_copy),
    .below_index_0  (m2_below_index_0),
    .below_index_1  (m2_below_index_1),
    .above_index_0  (m2_above_index_0),
    .above_index_1  (m2_above_index_1),
    .below_position (m2_below_position),
    .above_position (m2_above_position)
  );

  reg       confirmed_2;
  reg [1:0] slot_2;
  reg       charge_2;

  always @(posedge clock) begin
    confirmed_2 <= confirmed_1;
    slot_2      <= slot_1;
    charge_2    <= charge_1;
  end

  // SET CHOICE
  // Kept hits of the two sets are the same hit, or one is below and one above, so the distance
  // compare of the hits below and above orders them. Set 1 only counts with charge windows on,
  // and every tie goes to set 0. Set 1 is nearer when its kept hit is the nearer one of the two
  // and they differ in distance, and the equal tests enter last, as they come latest.
  function set_1_wins(input [7:0] m1, input [7:0] m2, input confirmed, input charge);
    reg m1_set_1_nearer;
    reg m2_set_1_nearer;
    begin
      m1_set_1_nearer = m1[2] ? !m1[3] && m1[4] : m1[3] && !m1[4];
      m2_set_1_nearer = m2[2] ? !m2[3] && m2[4] : m2[3] && !m2[4];
      set_1_wins = confirmed && charge && m1[1] && m2[1] &&
                   (!(m1[0] && m2[0]) || m1_set_1_nearer && !(&m1[7:5]) ||
                    (m1[2] == m1[3] || &m1[7:5]) && m2_set_1_nearer && !(&m2[7:5]));
    end
  endfunction

  // KEPT HITS
  // Under each set the kept hit is the counting one, the nearer if both count, the lower on a tie.
  // Bits 0 and 1 show that set 0 and set 1 keep a hit and bits 2 and 3 that it is the one below.
  function [7:0] kept(input [7:0] standing);
    kept = {standing[7:4], standing[1] && !(standing[3] && standing[4]),
            standing[0] && !(standing[2] && standing[4]), standing[1] || standing[3],
            standing[0] || standing[2]};
  endfunction

  wire [7:0] m1_kept      = kept(m1_standing);
  wire [7:0] m2_kept      = kept(m2_standing);
  wire [7:0] m1_kept_copy = kept(m1_standing_copy);
  wire [7:0] m2_kept_copy = kept(m2_standing_copy);

  // The choice is made twice, beside each station's indices, from the other station's copy.
  wire m1_set_1 = set_1_wins(m1_kept, m2_kept_copy, confirmed_2, charge_2);
  wire m2_set_1 = set_1_wins(m1_kept_copy, m2_kept, confirmed_2, charge_2);

  // WINDOW INDICES
  wire [4:0] m1_index_0 = m1_kept[2] ? m1_below_index_0 : m1_above_index_0;
  wire [4:0] m1_index_1 = m1_kept[3] ? m1_below_index_1 : m1_above_index_1;
  wire [3:0] m2_index_0 = m2_kept[2] ? m2_below_index_0 : m2_above_index_0;
  wire [3:0] m2_index_1 = m2_kept[3] ? m2_below_index_1 : m2_above_index_1;

  reg       candidate_3;
  reg       set_3;
  reg [4:0] m1_index_3;
  reg [3:0] m2_index_3;
  reg       m1_keep_below_3;
  reg       m2_keep_below_3;
  reg [7:0] m1_below_3;
  reg [7:0] m1_above_3;
  reg [5:0] m2_below_3;
  reg [5:0] m2_above_3;
  reg [2:0] seed_in_slice_3;

  always @(posedge clock) begin
    candidate_3     <= confirmed_2 && (m1_kept[0] && m2_kept[0] ||
                                       charge_2 && m1_kept[1] && m2_kept[1]);
    set_3           <= m1_set_1;
    m1_index_3      <= m1_set_1 ? m1_index_1 : m1_index_0;
    m2_index_3      <= m2_set_1 ? m2_index_1 : m2_index_0;
    m1_keep_below_3 <= m1_set_1 ? m1_kept[3] : m1_kept[2];
    m2_keep_below_3 <= m2_set_1 ? m2_kept[3] : m2_kept[2];
    m1_below_3      <= m1_below_position;
    m1_above_3      <= m1_above_position;
    m2_below_3      <= m2_below_position[5:0];
    m2_above_3      <= m2_above_position[5:0];

    case (slot_2)
      2'd0:    seed_in_slice_3 <= ENGINE;
      2'd1:    seed_in_slice_3 <= ENGINE + 3;
      default: seed_in_slice_3 <= ENGINE + 6;
    endcase
  end

  // MOMENTUM ADDRESS
  // Every field comes straight from a register, and the table read starts in this cycle.
  assign momentum_address = {set_3, seed_in_slice_3, m1_index_3, m2_index_3};

  // CANDIDATE FIELDS
  // The record fields are formed while the table is read, off the address path.
  wire [7:0] m1_position = m1_keep_below_3 ? m1_below_3 : m1_above_3;
  wire [5:0] m2_position = m2_keep_below_3 ? m2_below_3 : m2_above_3;

  reg        candidate_4;
  reg [5:0]  seed_4;
  reg [7:0]  m1_sum_4;                       // seed plus bit number, 32 more than the pad
  reg [7:0]  m2_sum_4;                       // seed plus bit number, 16 more than the pad
  reg [5:0]  m2_position_4;

  always @(posedge clock) begin
    candidate_4   <= candidate_3;
    seed_4        <= {SLICE[2:0], seed_in_slice_3};
    m1_sum_4      <= {2'b00, SLICE[2:0], seed_in_slice_3} + m1_position;
    m2_sum_4      <= {2'b00, SLICE[2:0], seed_in_slice_3} + {2'b00, m2_position};
    m2_position_4 <= m2_position;
  end

  wire [6:0] m1_extended = m1_sum_4[6:0] - 7'd22;
  wire [6:0] m2_extended = m2_sum_4[6:0] - 7'd10;
  wire       border      = m1_sum_4 < 32 || m1_sum_4 > 95 || m2_sum_4 < 16 || m2_sum_4 > 79;
  wire [3:0] bend        = m2_position_4 > 23 ? 4'd7 : m2_position_4 < 8 ? 4'd8 : m2_position_4[3:0];

  reg        candidate_5;
  reg [24:0] fields_5;                       // kept pads, border, bend and seed as placed in the record

  always @(posedge clock) begin
    candidate_5 <= candidate_4;
    fields_5    <= {m2_extended, m1_extended, border, bend, seed_4};
  end

  // MOMENTUM WORD
  assign candidate = candidate_5;
  assign accepted  = candidate_5 && momentum_word[7:0] != 8'd0;
  assign record   = {fields_5, momentum_word};

endmodule
