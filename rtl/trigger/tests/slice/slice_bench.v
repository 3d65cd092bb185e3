// All eight slices side by side, so one build covers both quadrant edges.

module slice_bench #(
  parameter LATENCY = 9
) (
  input  wire            clock,
  input  wire            crossing_start,
  input  wire            charge_windows,
  input  wire [87:0]     m1_pads,
  input  wire [79:0]     m2_pads,
  input  wire [63:0]     m3_pads,
  input  wire [38:0]     m4_pads,
  input  wire [18:0]     m5_pads,
  input  wire            window_write,
  input  wire [5:0]      window_seed,
  input  wire [45:0]     window_entry,
  input  wire [7:0]      momentum_write,
  input  wire [12:0]     momentum_address,
  input  wire [8*9-1:0]  momentum_data,
  input  wire [7:0]      momentum_read,
  output wire [7:0]      momentum_read_valid,
  output wire [8*9-1:0]  momentum_read_data,
  output wire [64*34-1:0] records,
  output wire [7:0]      records_valid,
  output wire [7:0]      latency
);

  assign latency = LATENCY[7:0];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : slice
      search_slice #(.SLICE(s), .LATENCY(LATENCY)) search (
        .clock               (clock),
        .crossing_start      (crossing_start),
        .charge_windows      (charge_windows),
        .m1_pads             (m1_pads),
        .m2_pads             (m2_pads),
        .m3_pads             (m3_pads[8*s +: 8]),
        .m4_pads             (m4_pads),
        .m5_pads             (m5_pads),
        .window_write        (window_write),
        .window_seed         (window_seed),
        .window_entry        (window_entry),
        .momentum_write      (momentum_write[s]),
        .momentum_address    (momentum_address),
        .momentum_data       (momentum_data[9*s +: 9]),
        .momentum_read       (momentum_read[s]),
        .momentum_read_valid (momentum_read_valid[s]),
        .momentum_read_data  (momentum_read_data[9*s +: 9]),
        .records             (records[272*s +: 272]),
        .records_valid       (records_valid[s])
      );
    end
  endgenerate

endmodule
