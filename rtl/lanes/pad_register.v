// One transmit hold flip-flop fixed in a slice beside its output pad.
`default_nettype none

module pad_register #(
    /* verilator lint_off UNUSEDPARAM */
    parameter integer ROW = 14,
    parameter integer BIT = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire clock,
    input  wire reset,
    input  wire enable,
    input  wire data,
    output wire held
);

`ifdef SYNTHESIS
    // The crossing to sclk_right is not timed by nextpnr, so nothing pulls these registers toward the
    // pads. Each lane's sixteen registers sit in the two slice columns next to its pad row. Bits 2j and
    // 2j + 1 share a slice, so they must share the enable.
    localparam ROW_TEXT = ROW == 14 ? "14" : ROW == 17 ? "17" : ROW == 20 ? "20" : ROW == 35 ? "35"
                        : ROW == 38 ? "38" : ROW == 53 ? "53" : ROW == 56 ? "56" : ROW == 71 ? "71" : "74";
    localparam COLUMN_TEXT = BIT < 8 ? "X124" : "X123";
    localparam SLICE_TEXT = (BIT / 2) % 4 == 0 ? "SLICEA" : (BIT / 2) % 4 == 1 ? "SLICEB"
                          : (BIT / 2) % 4 == 2 ? "SLICEC" : "SLICED";
    localparam FLOP_TEXT = BIT % 2 == 0 ? "FF0" : "FF1";
    localparam PLACE = {COLUMN_TEXT, "/Y", ROW_TEXT, "/", SLICE_TEXT, ".", FLOP_TEXT};

    (* keep, BEL = PLACE *) TRELLIS_FF #(
        .GSR("DISABLED"),
        .CEMUX("CE"),
        .CLKMUX("CLK"),
        .LSRMUX("LSR"),
        .REGSET("RESET"),
        .SRMODE("LSR_OVER_CE")
    ) flop (
        .CLK(clock),
        .CE(enable),
        .LSR(reset),
        .DI(data),
        .Q(held)
    );
`else
    reg flop;

    always @(posedge clock)
        if (reset)
            flop <= 1'b0;
        else if (enable)
            flop <= data;

    assign held = flop;
`endif

endmodule

`default_nettype wire
