// Crossing grid under test behind a bench-set delay of its phase reference.
`timescale 1ps/1ps
`default_nettype none

module crossing_grid #(
    parameter integer GOOD_CROSSINGS = 16
) (
    input  wire       clock,
    input  wire       restart,
    input  wire       reference,
    input  wire       partner_zero,
    output wire [1:0] slot,
    output wire       slot_zero,
    output wire       phase_good,
    output wire       phase_bad
);

    // REFERENCE DELAY
    // The bench writes reference_delay through the hierarchy to give each side its own reference
    // skew. The Makefile renames the RTL module to crossing_grid_rtl for this.
    realtime reference_delay = 0.0;
    logic delayed_reference = 1'b0;

    always @(reference)
        delayed_reference <= #(reference_delay) reference;

    crossing_grid_rtl #(
        .GOOD_CROSSINGS (GOOD_CROSSINGS)
    ) grid (
        .clock        (clock),
        .restart      (restart),
        .reference    (delayed_reference),
        .partner_zero (partner_zero),
        .slot         (slot),
        .slot_zero    (slot_zero),
        .phase_good   (phase_good),
        .phase_bad    (phase_bad)
    );

endmodule

`default_nettype wire
