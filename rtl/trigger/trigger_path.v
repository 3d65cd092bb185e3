// Trigger processing from the deskewed pads to the sorter and neighbor transmit payloads.
module trigger_path #(
  parameter SEARCH_LATENCY    = 9,   // search_slice, crossing_start to records_valid
  parameter DUPLICATE_LATENCY = 7    // duplicate_removal, records_valid to valid
) (
  input  wire         clock,
  input  wire         crossing_start,
  input  wire         run,
  input  wire         charge_windows,
  input  wire [239:0] early_pads,
  input  wire         early_bc0,
  input  wire [239:0] search_pads,
  input  wire [29:0]  upper_border,
  input  wire [19:0]  lower_border,
  input  wire         search_bc0,
  input  wire         window_write,
  input  wire [5:0]   window_seed,
  input  wire [45:0]  window_entry,
  input  wire         momentum_write,
  input  wire [2:0]   momentum_slice,
  input  wire [12:0]  momentum_address,
  input  wire [8:0]   momentum_data,
  input  wire         momentum_read,
  output reg          momentum_read_valid,
  output reg  [8:0]   momentum_read_data,
  input  wire [3:0]   output_delay,
  output reg  [49:0]  neighbor_payload,
  output reg          neighbor_bc0,
  output wire [39:0]  sorter_payload,
  output wire         sorter_bc0,
  output wire         sorter_run,            // RUN taken at the payload's search crossing start
  output wire         sorter_crossing_start
);

  localparam CANDIDATE_LATENCY = 1 + SEARCH_LATENCY + DUPLICATE_LATENCY;

  genvar s;

  // BORDER PATH
  // One register, which the placer can set between the receivers and the transmitters.
  wire [49:0] border_pads;

  border_select select (.pads(early_pads), .payload(border_pads));

  always @(posedge clock) begin
    neighbor_payload <= border_pads;
    neighbor_bc0 <= early_bc0;
  end

  // EXTENDED VECTORS
  // The search tap is registered once before it fans out to the slices, so the slices see the grid one cycle late.
  reg [87:0] m1_pads;
  reg [79:0] m2_pads;
  reg [63:0] m3_pads;
  reg [38:0] m4_pads;
  reg [18:0] m5_pads;
  reg        slice_start;

  // CROSSING SETTINGS
  // RUN and CHARGE_WINDOWS are taken at the crossing start and travel with the crossing. Each slice
  // gets its own copy of CHARGE_WINDOWS, held through the crossing's three slots, and the keep on
  // the process stops synthesis from merging the copies.
  reg [7:0] slice_charge;

  generate
    for (s = 0; s < 8; s = s + 1) begin : charge_copy
      (* keep *)
      always @(posedge clock)
        if (crossing_start)
          slice_charge[s] <= charge_windows;
    end
  endgenerate

  always @(posedge clock) begin
    m1_pads <= {upper_border[13:0], search_pads[63:0], lower_border[9:0]};
    m2_pads <= {upper_border[23:14], search_pads[127:64], lower_border[15:10]};
    m3_pads <= search_pads[191:128];
    m4_pads <= {upper_border[27:24], search_pads[223:192], lower_border[18:16]};
    m5_pads <= {upper_border[29:28], search_pads[239:224], lower_border[19]};
    slice_start <= crossing_start;
  end

  // TABLE ACCESS
  reg        table_window_write;
  reg [5:0]  table_window_seed;
  reg [45:0] table_window_entry;
  reg [7:0]  table_momentum_write;
  reg [7:0]  table_momentum_read;
  reg [12:0] table_momentum_address;
  reg [8:0]  table_momentum_data;

  always @(posedge clock) begin
    table_window_write <= window_write;
    table_window_seed <= window_seed;
    table_window_entry <= window_entry;
    table_momentum_write <= {8{momentum_write}} & (8'd1 << momentum_slice);
    table_momentum_read <= {8{momentum_read}} & (8'd1 << momentum_slice);
    table_momentum_address <= momentum_address;
    table_momentum_data <= momentum_data;
  end

  // SEARCH SLICES
  wire [64*34-1:0] records;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]       records_valid;        // equal by the elaboration check, slice 0 is used
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]       slice_read_valid;
  wire [8*9-1:0]   slice_read_data;

  generate
    for (s = 0; s < 8; s = s + 1) begin : slice
      search_slice #(.SLICE(s), .LATENCY(SEARCH_LATENCY)) search (
        .clock(clock),
        .crossing_start(slice_start),
        .charge_windows(slice_charge[s]),
        .m1_pads(m1_pads),
        .m2_pads(m2_pads),
        .m3_pads(m3_pads[8*s +: 8]),
        .m4_pads(m4_pads),
        .m5_pads(m5_pads),
        .window_write(table_window_write),
        .window_seed(table_window_seed),
        .window_entry(table_window_entry),
        .momentum_write(table_momentum_write[s]),
        .momentum_address(table_momentum_address),
        .momentum_data(table_momentum_data),
        .momentum_read(table_momentum_read[s]),
        .momentum_read_valid(slice_read_valid[s]),
        .momentum_read_data(slice_read_data[9*s +: 9]),
        .records(records[8*34*s +: 8*34]),
        .records_valid(records_valid[s]));
    end
  endgenerate

  // MOMENTUM READBACK
  // Only one slice answers a read, so the answers are merged by OR.
  reg [8:0] read_data;
  integer n;

  always @* begin
    read_data = 9'd0;
    for (n = 0; n < 8; n = n + 1)
      read_data = read_data | ({9{slice_read_valid[n]}} & slice_read_data[9*n +: 9]);
  end

  always @(posedge clock) begin
    momentum_read_valid <= |slice_read_valid;
    momentum_read_data <= read_data;
  end

  // DUPLICATE REMOVAL
  // Every slice has the same latency, so the first one times the crossing.
  wire [19:0] best;
  wire [19:0] second;
  wire        candidates_valid;

  duplicate_removal #(.LATENCY(DUPLICATE_LATENCY)) removal (
    .clock(clock),
    .records(records),
    .records_valid(records_valid[0]),
    .best(best),
    .second(second),
    .valid(candidates_valid));

  // BC0 AND RUN ALONGSIDE
  // Both flags are taken with the search tap and delayed by the slice and duplicate removal depth.
  reg [CANDIDATE_LATENCY:1] bc0_delay;
  reg [CANDIDATE_LATENCY-1:1] run_delay;

  always @(posedge clock) begin
    bc0_delay <= {bc0_delay[CANDIDATE_LATENCY-1:1], search_bc0 & crossing_start};
    run_delay <= {run_delay[CANDIDATE_LATENCY-2:1], run & crossing_start};
  end

  // RUN GATE AND OUTPUT DELAY
  // The gate, the delay line and its tap share one register stage. The last RUN stage is kept in
  // five copies of eight word bits each, so none of them drives the whole delay line.
  wire [39:0] candidates = {second, best};
  reg  [4:0]  run_gate;
  wire [39:0] gated_word;

  generate
    for (s = 0; s < 5; s = s + 1) begin : gate
      (* keep *)
      always @(posedge clock)
        run_gate[s] <= run_delay[CANDIDATE_LATENCY-1];

      assign gated_word[8*s +: 8] = run_gate[s] ? candidates[8*s +: 8] : 8'd0;
    end
  endgenerate

  wire [41:0] sorter_word = {run_gate[0], bc0_delay[CANDIDATE_LATENCY], gated_word};
  wire [41:0] delayed_word;
  reg         word_start;

  output_delay #(.WIDTH(42)) sorter_delay (
    .clock(clock),
    .shift(candidates_valid),
    .data(sorter_word),
    .delay(output_delay),
    .delayed(delayed_word));

  always @(posedge clock)
    word_start <= candidates_valid;

  assign sorter_payload = delayed_word[39:0];
  assign sorter_bc0 = delayed_word[40];
  assign sorter_run = delayed_word[41];
  assign sorter_crossing_start = word_start;

endmodule
