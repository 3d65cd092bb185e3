// Lane-local copy of shared timing registers that synthesis keeps apart from the other lanes' copies.
`default_nettype none

module local_copy #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] shared,
    output wire [WIDTH-1:0] copy
);

`ifdef SYNTHESIS
    // Inferred flip-flops with equal inputs are merged into one, which would bring back the chip-wide
    // fanout. Kept TRELLIS_FF cells are not merged.
    genvar k;
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : bits
            (* keep *) TRELLIS_FF #(
                .GSR("DISABLED"),
                .CEMUX("1"),
                .CLKMUX("CLK"),
                .LSRMUX("LSR"),
                .REGSET("RESET")
            ) held (
                .CLK(clock),
                .CE(1'b1),
                .LSR(1'b0),
                .DI(shared[k]),
                .Q(copy[k])
            );
        end
    endgenerate
`else
    reg [WIDTH-1:0] held;

    always @(posedge clock)
        held <= shared;

    assign copy = held;
`endif

endmodule

`default_nettype wire
