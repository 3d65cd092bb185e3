// One copy of a slice's 8K x 9 momentum table, two read ports and a write on port A.

module momentum_table (
  input  wire        clock,
  input  wire        write,
  input  wire [12:0] address_a,
  input  wire [8:0]  write_data,
  output reg  [8:0]  data_a,
  input  wire [12:0] address_b,
  output reg  [8:0]  data_b
);

  (* no_rw_check *)
  reg [8:0] words [0:8191];
  reg [8:0] read_a;
  reg [8:0] read_b;

  // BLOCK RAM PORTS
  always @(posedge clock) begin
    if (write)
      words[address_a] <= write_data;
    read_a <= words[address_a];
  end

  always @(posedge clock)
    read_b <= words[address_b];

  // The four 2K blocks are joined by a mux, so we register its output in the fabric.
  always @(posedge clock) begin
    data_a <= read_a;
    data_b <= read_b;
  end

endmodule
