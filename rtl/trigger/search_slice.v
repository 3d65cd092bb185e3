// Seed-and-search slice for eight consecutive seeds with its momentum lookup.

module search_slice #(
  parameter SLICE   = 0,
  parameter LATENCY = 9           // crossing_start to records_valid, must equal the pipeline below
) (
  input  wire            clock,
  input  wire            crossing_start,
  input  wire            charge_windows,  // taken at the crossing start, held through its three slots
  input  wire [87:0]     m1_pads,
  input  wire [79:0]     m2_pads,
  input  wire [7:0]      m3_pads,
  input  wire [38:0]     m4_pads,
  input  wire [18:0]     m5_pads,
  input  wire            window_write,
  input  wire [5:0]      window_seed,
  input  wire [45:0]     window_entry,
  input  wire            momentum_write,
  input  wire [12:0]     momentum_address,
  input  wire [8:0]      momentum_data,
  input  wire            momentum_read,
  output wire            momentum_read_valid,
  output wire [8:0]      momentum_read_data,
  output reg  [8*34-1:0] records,
  output wire            records_valid
);

  // The engines take 6 cycles from their slot to the record, and slot 2 is the last slot.
  localparam integer ENGINE_DEPTH = 6;
  localparam integer PIPELINE     = 2 + ENGINE_DEPTH + 1;

  // LATENCY CHECK
  // A parent that times the records by LATENCY stops at elaboration, in synthesis too, when the pipeline differs.
  generate
    if (LATENCY != PIPELINE) begin : latency_differs
      $fatal(1, "search_slice: LATENCY differs from the pipeline depth");
    end
  endgenerate

  genvar s;
  genvar e;
  genvar n;

  // GRID SLOTS
  reg [LATENCY:1] start_delay;             // bit d is crossing_start d cycles ago

  always @(posedge clock)
    start_delay <= {start_delay[LATENCY-1:1], crossing_start};

  // The slot counter runs on its own and is set again by every crossing start, so the search
  // register loads hang on a register and not on the crossing_start input. Each engine keeps its own.
  reg [1:0] slot;

  always @(posedge clock)
    slot <= crossing_start || slot == 2'd2 ? {1'b0, crossing_start} : slot + 2'd1;

  assign records_valid = start_delay[LATENCY];

  // WINDOW TABLE
  // We keep each window as the bit numbers of its first and past-last pad in the search vectors.
  wire [4:0] m1_width = window_entry[10:6] > 5'd24 ? 5'd24 : window_entry[10:6];
  wire [4:0] m2_width = window_entry[20:16] > 5'd16 ? 5'd16 : window_entry[20:16];
  wire [3:0] m4_width = window_entry[28:25] > 4'd8 ? 4'd8 : window_entry[28:25];
  wire [2:0] m5_width = window_entry[34:32] > 3'd4 ? 3'd4 : window_entry[34:32];

  wire [5:0] m1_low  = {!window_entry[5], window_entry[4:0]};
  wire [4:0] m2_low  = {!window_entry[15], window_entry[14:11]};
  wire [3:0] m4_low  = {!window_entry[24], window_entry[23:21]};
  wire [2:0] m5_low  = {!window_entry[31], window_entry[30:29]};
  wire [6:0] m1_high = {1'b0, m1_low} + {2'b00, m1_width};
  wire [5:0] m2_high = {1'b0, m2_low} + {1'b0, m2_width};
  wire [4:0] m4_high = {1'b0, m4_low} + {1'b0, m4_width};
  wire [3:0] m5_high = {1'b0, m5_low} + {1'b0, m5_width};

  // Set 1 shares the widths of set 0. With a zero width set 1 takes the bounds of set 0, so the
  // search span of both sets stays empty and the seed stays disabled. The selects follow the adders
  // and compares, so that the decoder, which the slices share, keeps one carry chain deep.
  wire [5:0] m1_low_entry      = {!window_entry[40], window_entry[39:35]};
  wire [4:0] m2_low_entry      = {!window_entry[45], window_entry[44:41]};
  wire [6:0] m1_high_entry     = {1'b0, m1_low_entry} + {2'b00, m1_width};
  wire [5:0] m2_high_entry     = {1'b0, m2_low_entry} + {1'b0, m2_width};
  wire       m1_open           = m1_width != 5'd0;
  wire       m2_open           = m2_width != 5'd0;
  wire [5:0] m1_low_alternate  = m1_open ? m1_low_entry : m1_low;
  wire [4:0] m2_low_alternate  = m2_open ? m2_low_entry : m2_low;
  wire [6:0] m1_high_alternate = m1_open ? m1_high_entry : m1_high;
  wire [5:0] m2_high_alternate = m2_open ? m2_high_entry : m2_high;
  wire       m1_alternate_upper = m1_open && m1_low_entry > m1_low;
  wire       m2_alternate_upper = m2_open && m2_low_entry > m2_low;

  wire [65:0] decoded_entry = {m2_alternate_upper, m1_alternate_upper, m2_high_alternate, m2_low_alternate,
                               m1_high_alternate, m1_low_alternate,
                               m5_high, m5_low, m4_high, m4_low, m2_high, m2_low, m1_high, m1_low};

  // The decoded entry is registered before it is written, since synthesis shares one decoder among
  // the eight slices and its route crosses the device. Each seed's write strobe is decoded into a
  // register of its own, so the clock enables of its 66 table flip-flops hang on one register.
  reg [65:0] entry;
  reg [7:0]  entry_write;

  always @(posedge clock)
    entry <= decoded_entry;

  reg [8*66-1:0] window_table;

  generate
    for (s = 0; s < 8; s = s + 1) begin : window
      always @(posedge clock) begin
        entry_write[s] <= window_write && window_seed == 8 * SLICE + s;

        if (entry_write[s])
          window_table[66*s +: 66] <= entry;
      end
    end
  endgenerate

  // M1 AND M2 SEARCH REGISTERS
  // Each holds the pads around seed 3t of slot t, and engine e reads it from bit e, so one shift by
  // three seeds per slot serves all three engines.
  wire [94:0] m1_around;
  wire [54:0] m2_around;

  generate
    for (n = 0; n < 95; n = n + 1) begin : m1_load
      localparam integer INDEX = 8 * SLICE - 22 + n;
      if (INDEX >= 0 && INDEX <= 87) begin : pad
        assign m1_around[n] = m1_pads[INDEX];
      end else begin : outside
        assign m1_around[n] = 1'b0;
      end
    end
    for (n = 0; n < 55; n = n + 1) begin : m2_load
      localparam integer INDEX = 8 * SLICE - 10 + n;
      if (INDEX >= 0 && INDEX <= 79) begin : pad
        assign m2_around[n] = m2_pads[INDEX];
      end else begin : outside
        assign m2_around[n] = 1'b0;
      end
    end
  endgenerate

  reg [94:0] m1_search;
  reg [54:0] m2_search;

  always @(posedge clock)
    if (slot == 2'd0) begin
      m1_search <= m1_around;
      m2_search <= m2_around;
    end else begin
      m1_search <= {3'b000, m1_search[94:3]};
      m2_search <= {3'b000, m2_search[54:3]};
    end

  // TABLE LOADER
  reg        load_write;
  reg [3:0]  load_blocks;                  // write strobe of each 2K block
  reg        load_read;
  reg [12:0] load_address;
  reg [8:0]  load_data;
  reg [1:0]  read_delay;
  reg [8:0]  read_data;
  reg        read_valid;

  always @(posedge clock) begin
    load_write   <= momentum_write;
    load_blocks  <= {4{momentum_write}} & (4'b0001 << momentum_address[12:11]);
    load_read    <= momentum_read;
    load_address <= momentum_address;
    load_data    <= momentum_data;
    read_delay   <= {read_delay[0], load_read};
  end

  // ENGINES
  wire [3*13-1:0] engine_address;
  wire [3*9-1:0]  engine_word;
  wire [3*34-1:0] engine_record;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2:0]      engine_candidate;     // only slot 2 records use it, and engine 2 has no slot 2 seed
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]      engine_accepted;

  generate
    for (e = 0; e < 3; e = e + 1) begin : engine
      wire [3*66-1:0] entries;

      if (e + 6 < 8) begin : three_seeds
        assign entries = {window_table[66*(e+6) +: 66], window_table[66*(e+3) +: 66], window_table[66*e +: 66]};
      end else begin : two_seeds
        assign entries = {66'd0, window_table[66*(e+3) +: 66], window_table[66*e +: 66]};
      end

      search_engine #(.SLICE(SLICE), .ENGINE(e)) search (
        .clock            (clock),
        .crossing_start   (crossing_start),
        .charge_windows   (charge_windows),
        .entries          (entries),
        .m1_relative      (m1_search[e +: 87]),
        .m2_relative      (m2_search[e +: 47]),
        .m3_pads          (m3_pads),
        .m4_pads          (m4_pads),
        .m5_pads          (m5_pads),
        .momentum_address (engine_address[13*e +: 13]),
        .momentum_word    (engine_word[9*e +: 9]),
        .record           (engine_record[34*e +: 34]),
        .candidate        (engine_candidate[e]),
        .accepted         (engine_accepted[e])
      );
    end
  endgenerate

  // MOMENTUM TABLE COPIES
  // A table write shares an engine port of each copy. Writes and readback arrive only while the
  // trigger is stopped, because a read meeting a write on one address returns undefined data.
  wire        port_a_load = load_write || load_read;
  wire [12:0] copy_a_address = port_a_load ? load_address : engine_address[12:0];
  wire [12:0] copy_b_address = load_write ? load_address : engine_address[38:26];
  wire [8:0]  copy_b_unused;

  momentum_table copy_a (
    .clock      (clock),
    .write      (load_blocks),
    .address_a  (copy_a_address),
    .write_data (load_data),
    .data_a     (engine_word[8:0]),
    .address_b  (engine_address[25:13]),
    .data_b     (engine_word[17:9])
  );

  momentum_table copy_b (
    .clock      (clock),
    .write      (load_blocks),
    .address_a  (copy_b_address),
    .write_data (load_data),
    .data_a     (engine_word[26:18]),
    .address_b  (13'd0),
    .data_b     (copy_b_unused)
  );

  always @(posedge clock) begin
    read_valid <= read_delay[1];
    if (read_delay[1])
      read_data <= engine_word[8:0];
  end

  assign momentum_read_data  = read_data;
  assign momentum_read_valid = read_valid;

  // RECORD COLLECTION
  // Records of slots 0 and 1 wait uncleared beside their accept flags. The slot 2 records come
  // straight from the table, and the zero-pT test would add three LUT levels after the block, so they
  // are cleared by the candidate flag alone. A slot 2 record that the table rejects keeps its fields
  // with a zero pT code, which the duplicate removal treats as empty.
  reg [3*34-1:0] record_delay_1;
  reg [3*34-1:0] record_delay_2;
  reg [2:0]      accepted_delay_1;
  reg [2:0]      accepted_delay_2;

  always @(posedge clock) begin
    record_delay_1   <= engine_record;
    record_delay_2   <= record_delay_1;
    accepted_delay_1 <= engine_accepted;
    accepted_delay_2 <= accepted_delay_1;
  end

  wire [8*34-1:0] collected          = {engine_record[67:0], record_delay_1, record_delay_2};
  wire [7:0]      collected_accepted = {engine_candidate[1:0], accepted_delay_1, accepted_delay_2};

  generate
    for (s = 0; s < 8; s = s + 1) begin : collect
      always @(posedge clock)
        if (start_delay[LATENCY-1])
          records[34*s +: 34] <= collected_accepted[s] ? collected[34*s +: 34] : 34'd0;
    end
  endgenerate

endmodule
