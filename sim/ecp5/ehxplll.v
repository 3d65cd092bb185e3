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
    // assumes phase = (CPHASE - (DIV - 1)) + FPHASE / 8 VCO periods against CLKOP, plus the steps of
    // the dynamic phase ports, and ignores the trim settings.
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
    reg clkos_level;
    realtime clkos_period;

    // Dynamic phase in eighths of a VCO period, indexed by PHASESEL: CLKOS, CLKOS2, CLKOS3, CLKOP
    integer phase_eighths [0:3];
    integer phase_steps;
    integer phase_violations;
    integer phase_rule_ps;
    realtime step_rise;
    realtime select_change;
    reg step_high;

    // Test injection, set by the testbench on the crossing PLL only
    integer reference_delay_ps;
    integer reference_jitter_ps;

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
        clkos_level = 1'b0;
        clkos_period = 0;
        phase_eighths[0] = 0;
        phase_eighths[1] = 0;
        phase_eighths[2] = 0;
        phase_eighths[3] = 0;
        phase_steps = 0;
        phase_violations = 0;
        phase_rule_ps = 5000;
        step_rise = 0;
        select_change = 0;
        step_high = 1'b0;
        reference_delay_ps = 0;
        reference_jitter_ps = 0;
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

    // Whole VCO periods and the eighths left over, rounded towards minus infinity.
    function automatic integer whole_of(input integer eighths);
        whole_of = eighths >= 0 ? eighths / 8 : -((7 - eighths) / 8);
    endfunction

    function automatic integer fraction_of(input integer eighths);
        fraction_of = eighths - 8 * whole_of(eighths);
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
                integer eighths;
                realtime start;
                realtime step;
                start = $realtime;
                step = reference_period * CLKI_DIV / TICKS;
                clkos_period = step * CLKOS_DIV;
                for (j = 0; j < TICKS; j = j + 1) begin
                    if (j > 0)
                        #(start + j * step - $realtime);
                    if (CLKOP_ENABLE == "ENABLED") begin
                        eighths = 8 * CLKOP_CPHASE + CLKOP_FPHASE + phase_eighths[3];
                        CLKOP <= #(fraction_of(eighths) * step / 8) level_of(tick, CLKOP_DIV, whole_of(eighths));
                    end
                    if (CLKOS_ENABLE == "ENABLED") begin
                        eighths = 8 * CLKOS_CPHASE + CLKOS_FPHASE + phase_eighths[0];
                        clkos_level <= #(fraction_of(eighths) * step / 8) level_of(tick, CLKOS_DIV, whole_of(eighths));
                    end
                    if (CLKOS2_ENABLE == "ENABLED") begin
                        eighths = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE + phase_eighths[1];
                        CLKOS2 <= #(fraction_of(eighths) * step / 8) level_of(tick, CLKOS2_DIV, whole_of(eighths));
                    end
                    if (CLKOS3_ENABLE == "ENABLED") begin
                        eighths = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE + phase_eighths[2];
                        CLKOS3 <= #(fraction_of(eighths) * step / 8) level_of(tick, CLKOS3_DIV, whole_of(eighths));
                    end
                    tick = (tick + 1) % (TICKS * CLKOP_DIV * CLKOS_DIV * CLKOS2_DIV * CLKOS3_DIV);
                end
            end
        end
    end

    // DYNAMIC PHASE
    // Each falling edge of PHASESTEP after a high of at least 5 ns moves the output that PHASESEL
    // selects by one eighth of a VCO period, later for PHASEDIR 0. PHASESEL and PHASEDIR must be
    // stable 5 ns before that edge. This is our reading of the primitive, not a measured behaviour.
    // A short pulse moves nothing, a step with a late PHASESEL or PHASEDIR is still taken, and both
    // are counted in phase_violations, which the testbench reports. The testbench can raise the
    // counting limit phase_rule_ps to plant a violation.
    always @(PHASESEL1 or PHASESEL0 or PHASEDIR)
        select_change = $realtime;

    always @(PHASESTEP) begin
        if (PHASESTEP === 1'b1) begin
            step_rise = $realtime;
            step_high = 1'b1;
        end else if (PHASESTEP === 1'b0 && step_high && DPHASE_SOURCE == "ENABLED") begin
            step_high = 1'b0;
            if ($realtime - step_rise < phase_rule_ps || $realtime - select_change < phase_rule_ps) begin
                phase_violations = phase_violations + 1;
                if (phase_violations <= 3)
                    $display("EHXPLLL %m: PHASESTEP high %0t ps, PHASESEL and PHASEDIR stable %0t ps before its fall at %0t, %0d ps needed",
                             $realtime - step_rise, $realtime - select_change, $realtime, phase_rule_ps);
            end
            if ($realtime - step_rise >= 5000) begin
                phase_eighths[{PHASESEL1, PHASESEL0}] = phase_eighths[{PHASESEL1, PHASESEL0}] + (PHASEDIR ? -1 : 1);
                phase_steps = phase_steps + 1;
            end
        end else begin
            step_high = 1'b0;
        end
    end

    // TEST INJECTION
    // The testbench delays CLKOS of the crossing PLL, the phase reference, to stand for the
    // difference between its fabric route and the divided clocks' insertion, and moves each edge
    // by a uniform jitter of up to reference_jitter_ps either way. A negative delay is taken as one
    // CLKOS period less its size, and so is a jitter that could reach below zero.
    function automatic integer injected_delay();
        integer delay;
        begin
            delay = reference_delay_ps;
            if (reference_jitter_ps > 0)
                delay = delay + $signed($urandom % (2 * reference_jitter_ps + 1)) - reference_jitter_ps;
            if (reference_delay_ps - reference_jitter_ps < 0)
                delay = delay + $rtoi(clkos_period);
            injected_delay = delay;
        end
    endfunction

    task automatic pass_reference(input reg value, input integer delay_ps);
        begin
            #(delay_ps) CLKOS = value;
        end
    endtask

    always @(clkos_level)
        if (reference_delay_ps == 0 && reference_jitter_ps == 0)
            CLKOS = clkos_level;
        else
            fork
                pass_reference(clkos_level, injected_delay());
            join_none

    // LOCK
    // A missing input edge drops LOCK within about two input periods.
    always begin
        #1000;
        LOCK <= !RST && stable_count >= LOCK_CYCLES && $realtime - last_edge <= 2 * reference_period;
    end

endmodule
