// One copy of a slice's 8K x 9 momentum table, two read ports and a write on port A.

module momentum_table (
  input  wire        clock,
  input  wire [3:0]  write,          // one strobe per 2K block, from a register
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
      wire write_bank = write[bank];

      // BANK SELECT
      reg selected_a;
      reg selected_b;

      always @(posedge clock) begin
        selected_a <= address_a[12:11] == bank;
        selected_b <= address_b[12:11] == bank;
      end

      // The output register is cleared when the block was not addressed, so the four blocks join by an OR.
      // The clear is held off during a table write, because a port reset may block the write on the same edge.
      wire clear_a = !selected_a && !write_bank;
      wire clear_b = !selected_b;

`ifdef SYNTHESIS
      // The block's own output register takes the read data, since the 4.1 ns clock-to-output
      // of an unregistered read port leaves no room for the route to a fabric register.
      wire [13:0] block_address_a = {address_a[10:0], 3'b000};
      wire [13:0] block_address_b = {address_b[10:0], 3'b000};
      wire [17:0] block_data_a    = {9'd0, write_data};
      wire [17:0] block_data_b    = 18'd0;
      wire [17:0] block_out_a;
      wire [17:0] block_out_b;

      DP16KD #(
        .DATA_WIDTH_A        (9),
        .DATA_WIDTH_B        (9),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("AUTO")
      ) words (
        .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write_bank), .RSTA(clear_a),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(block_address_a[0]), .ADA1(block_address_a[1]), .ADA2(block_address_a[2]), .ADA3(block_address_a[3]), .ADA4(block_address_a[4]), .ADA5(block_address_a[5]),
        .ADA6(block_address_a[6]), .ADA7(block_address_a[7]), .ADA8(block_address_a[8]), .ADA9(block_address_a[9]), .ADA10(block_address_a[10]), .ADA11(block_address_a[11]),
        .ADA12(block_address_a[12]), .ADA13(block_address_a[13]),
        .DIA0(block_data_a[0]), .DIA1(block_data_a[1]), .DIA2(block_data_a[2]), .DIA3(block_data_a[3]), .DIA4(block_data_a[4]), .DIA5(block_data_a[5]),
        .DIA6(block_data_a[6]), .DIA7(block_data_a[7]), .DIA8(block_data_a[8]), .DIA9(block_data_a[9]), .DIA10(block_data_a[10]), .DIA11(block_data_a[11]),
        .DIA12(block_data_a[12]), .DIA13(block_data_a[13]), .DIA14(block_data_a[14]), .DIA15(block_data_a[15]), .DIA16(block_data_a[16]), .DIA17(block_data_a[17]),
        .DOA0(block_out_a[0]), .DOA1(block_out_a[1]), .DOA2(block_out_a[2]), .DOA3(block_out_a[3]), .DOA4(block_out_a[4]), .DOA5(block_out_a[5]),
        .DOA6(block_out_a[6]), .DOA7(block_out_a[7]), .DOA8(block_out_a[8]), .DOA9(block_out_a[9]), .DOA10(block_out_a[10]), .DOA11(block_out_a[11]),
        .DOA12(block_out_a[12]), .DOA13(block_out_a[13]), .DOA14(block_out_a[14]), .DOA15(block_out_a[15]), .DOA16(block_out_a[16]), .DOA17(block_out_a[17]),
        .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(clear_b),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(block_address_b[0]), .ADB1(block_address_b[1]), .ADB2(block_address_b[2]), .ADB3(block_address_b[3]), .ADB4(block_address_b[4]), .ADB5(block_address_b[5]),
        .ADB6(block_address_b[6]), .ADB7(block_address_b[7]), .ADB8(block_address_b[8]), .ADB9(block_address_b[9]), .ADB10(block_address_b[10]), .ADB11(block_address_b[11]),
        .ADB12(block_address_b[12]), .ADB13(block_address_b[13]),
        .DIB0(block_data_b[0]), .DIB1(block_data_b[1]), .DIB2(block_data_b[2]), .DIB3(block_data_b[3]), .DIB4(block_data_b[4]), .DIB5(block_data_b[5]),
        .DIB6(block_data_b[6]), .DIB7(block_data_b[7]), .DIB8(block_data_b[8]), .DIB9(block_data_b[9]), .DIB10(block_data_b[10]), .DIB11(block_data_b[11]),
        .DIB12(block_data_b[12]), .DIB13(block_data_b[13]), .DIB14(block_data_b[14]), .DIB15(block_data_b[15]), .DIB16(block_data_b[16]), .DIB17(block_data_b[17]),
        .DOB0(block_out_b[0]), .DOB1(block_out_b[1]), .DOB2(block_out_b[2]), .DOB3(block_out_b[3]), .DOB4(block_out_b[4]), .DOB5(block_out_b[5]),
        .DOB6(block_out_b[6]), .DOB7(block_out_b[7]), .DOB8(block_out_b[8]), .DOB9(block_out_b[9]), .DOB10(block_out_b[10]), .DOB11(block_out_b[11]),
        .DOB12(block_out_b[12]), .DOB13(block_out_b[13]), .DOB14(block_out_b[14]), .DOB15(block_out_b[15]), .DOB16(block_out_b[16]), .DOB17(block_out_b[17])
      );

      assign bank_data_a[9*bank +: 9] = block_out_a[8:0];
      assign bank_data_b[9*bank +: 9] = block_out_b[8:0];
`else
      // BLOCK MODEL
      reg [8:0] words [0:2047];
      reg [8:0] read_a;
      reg [8:0] read_b;
      reg [8:0] kept_a;
      reg [8:0] kept_b;

      always @(posedge clock) begin
        if (write_bank)
          words[address_a[10:0]] <= write_data;
        read_a <= words[address_a[10:0]];
        read_b <= words[address_b[10:0]];
        kept_a <= clear_a ? 9'd0 : read_a;
        kept_b <= clear_b ? 9'd0 : read_b;
      end

      assign bank_data_a[9*bank +: 9] = kept_a;
      assign bank_data_b[9*bank +: 9] = kept_b;
`endif
    end
  endgenerate

  // BANK JOIN
  assign data_a = bank_data_a[8:0] | bank_data_a[17:9] | bank_data_a[26:18] | bank_data_a[35:27];
  assign data_b = bank_data_b[8:0] | bank_data_b[17:9] | bank_data_b[26:18] | bank_data_b[35:27];

endmodule
