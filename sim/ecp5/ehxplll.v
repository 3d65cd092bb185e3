// Behavioural EHXPLLL: outputs follow the measured input period, lock after a stable run.
`timescale 1ps/1ps

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter integer LOCK_CYCLES = 64          // model only, input periods before LOCK
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The VCO runs TICKS periods per CLKI_DIV input periods when fed back from CLKOP. The model
    // assumes phase = (CPHASE - (DIV - 1)) + FPHASE / 8 VCO periods against CLKOP, and ignores the
    // dynamic phase ports and the trim settings.
    localparam integer TICKS = CLKFB_DIV * CLKOP_DIV;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // INPUT PERIOD
    realtime last_edge;
    realtime period;
    realtime reference_period;
    integer input_count;
    integer stable_count;
    integer tick;
    integer divided;
    real ratio;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        last_edge = 0;
        period = 0;
        reference_period = 0;
        input_count = 0;
        stable_count = 0;
        tick = 0;
        divided = 0;
    end

    function automatic integer shift_of(input integer cphase, input integer div);
        shift_of = cphase - (div - 1);
    endfunction

    function automatic level_of(input integer position, input integer div, input integer cphase);
        integer phase;
        begin
            phase = (position - shift_of(cphase, div)) % div;
            if (phase < 0)
                phase = phase + div;
            level_of = phase < div / 2;
        end
    endfunction

    // REFERENCE EDGES
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_count = 0;
            input_count = 0;
        end else begin
            if (input_count > 0) begin
                period = $realtime - last_edge;
                ratio = (reference_period > 0) ? period / reference_period : 0.0;
                if (ratio > 0.99 && ratio < 1.01) begin
                    if (stable_count < LOCK_CYCLES)
                        stable_count = stable_count + 1;
                end else begin
                    stable_count = 0;
                end
                reference_period = period;
            end
            last_edge = $realtime;
            input_count = input_count + 1;
        end
    end

    // VCO TICKS
    always @(posedge CLKI) begin
        if (!RST && reference_period > 0) begin
            divided = (divided + 1) % CLKI_DIV;
            if (divided == 0) begin : ticks
                integer j;
                realtime start;
                realtime step;
                start = $realtime;
                step = reference_period * CLKI_DIV / TICKS;
                for (j = 0; j < TICKS; j = j + 1) begin
                    if (j > 0)
                        #(start + j * step - $realtime);
                    if (CLKOP_ENABLE == "ENABLED")
                        CLKOP <= #(CLKOP_FPHASE * step / 8) level_of(tick, CLKOP_DIV, CLKOP_CPHASE);
                    if (CLKOS_ENABLE == "ENABLED")
                        CLKOS <= #(CLKOS_FPHASE * step / 8) level_of(tick, CLKOS_DIV, CLKOS_CPHASE);
                    if (CLKOS2_ENABLE == "ENABLED")
                        CLKOS2 <= #(CLKOS2_FPHASE * step / 8) level_of(tick, CLKOS2_DIV, CLKOS2_CPHASE);
                    if (CLKOS3_ENABLE == "ENABLED")
                        CLKOS3 <= #(CLKOS3_FPHASE * step / 8) level_of(tick, CLKOS3_DIV, CLKOS3_CPHASE);
                    tick = (tick + 1) % (TICKS * CLKOP_DIV * CLKOS_DIV * CLKOS2_DIV * CLKOS3_DIV);
                end
            end
        end
    end

    // LOCK
    // A missing input edge drops LOCK within about two input periods.
    always begin
        #1000;
        LOCK <= !RST && stable_count >= LOCK_CYCLES && $realtime - last_edge <= 2 * reference_period;
    end

endmodule
