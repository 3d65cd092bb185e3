// Seed-and-search slice for eight consecutive seeds with its momentum lookup.

module search_slice #(
  parameter SLICE = 0
) (
  input  wire            clock,
  input  wire            crossing_start,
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
  output wire [8*34-1:0] records,
  output wire            records_valid
);

  localparam integer LATENCY = 10;

  assign momentum_read_valid = 1'b0;
  assign momentum_read_data  = 9'd0;
  assign records             = {8*34{1'b0}};
  assign records_valid       = 1'b0;

endmodule
