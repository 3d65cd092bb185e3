// One copy of a slice's 8K x 9 momentum table, two read ports and a write on port A.

module momentum_table (
  input  wire        clock,
  input  wire        write,
  input  wire [12:0] address_a,
  input  wire [8:0]  write_data,
  output wire [8:0]  data_a,
  input  wire [12:0] address_b,
  output wire [8:0]  data_b
);

  wire [4*9-1:0] bank_data_a;
  wire [4*9-1:0] bank_data_b;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : block
      // A read that meets a write on one address is undefined, so we let Yosys map both ports to one DP16KD.
      (* no_rw_check *)
      reg [8:0] words [0:2047];

      reg [8:0] read_a;
      reg [8:0] read_b;
      reg       selected_a;
      reg       selected_b;
      reg [8:0] kept_a;
      reg [8:0] kept_b;

      // BLOCK RAM PORTS
      always @(posedge clock) begin
        if (write && address_a[12:11] == bank)
          words[address_a[10:0]] <= write_data;
        read_a     <= words[address_a[10:0]];
        selected_a <= address_a[12:11] == bank;
      end

      always @(posedge clock) begin
        read_b     <= words[address_b[10:0]];
        selected_b <= address_b[12:11] == bank;
      end

      // The block output is slow, so it goes straight into a register that is cleared when the
      // block was not addressed, and the four blocks are joined by an OR.
      always @(posedge clock) begin
        kept_a <= selected_a ? read_a : 9'd0;
        kept_b <= selected_b ? read_b : 9'd0;
      end

      assign bank_data_a[9*bank +: 9] = kept_a;
      assign bank_data_b[9*bank +: 9] = kept_b;
    end
  endgenerate

  // BANK JOIN
  assign data_a = bank_data_a[8:0] | bank_data_a[17:9] | bank_data_a[26:18] | bank_data_a[35:27];
  assign data_b = bank_data_b[8:0] | bank_data_b[17:9] | bank_data_b[26:18] | bank_data_b[35:27];

endmodule
