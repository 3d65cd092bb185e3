// Crossing-clock and oscillator PLLs, edge clocks, divided clocks and both crossing grids.
`default_nettype none

module board_clocking #(
    parameter integer REFERENCE_CPHASE = 12,
    parameter integer REFERENCE_FPHASE = 0,
    parameter integer GOOD_CROSSINGS = 16,
    parameter integer SETTLE_CYCLES = 1024,
    parameter integer SHIFTED_CPHASE = 3,
    parameter integer SHIFTED_FPHASE = 7
) (
    input  wire       crossing_clock,
    input  wire       oscillator,
    input  wire       power_up_reset,
    input  wire       scan,
    input  wire       rearm,
    input  wire       restart,
    input  wire       phase_start,
    input  wire [7:0] phase_steps,
    output wire [7:0] phase_offset,
    output wire       phase_busy,
    output wire       eclk_left,
    output wire       core_clock,
    output wire       eclk_right,
    output wire       sclk_right,
    output wire       system_clock,
    output wire       system_clock_shifted,
    output wire       crossing_lock,
    output wire       crossing_lock_system,
    output wire       system_lock,
    output wire [1:0] slot,
    output wire [1:0] slot_right,
    output wire       grid_good,
    output wire       right_grid_good
);

    // CROSSING PLL
    // VCO 480 MHz. CLKOP runs at 240 MHz for both edge clocks. CLKOS is the 40 MHz phase
    // reference, REFERENCE_CPHASE - 11 VCO periods after CLKOP, sampled by both grids. The host
    // moves it from there in eighths of a VCO period through the dynamic phase ports, with
    // PHASESEL at 00 for CLKOS.
    wire link_clock;
    wire phase_reference;
    wire phase_direction;
    wire phase_step;

    (* FREQUENCY_PIN_CLKI = "40" *)
    (* FREQUENCY_PIN_CLKOP = "240" *)
    (* FREQUENCY_PIN_CLKOS = "40" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (6),
        .CLKOP_DIV        (2),
        .CLKOS_DIV        (12),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0),
        .CLKOS_CPHASE     (REFERENCE_CPHASE),
        .CLKOS_FPHASE     (REFERENCE_FPHASE),
        .DPHASE_SOURCE    ("ENABLED"),
        .FEEDBK_PATH      ("CLKOP")
    ) crossing_pll (
        .CLKI         (crossing_clock),
        .CLKFB        (link_clock),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (phase_direction),
        .PHASESTEP    (phase_step),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_clock),
        .CLKOS        (phase_reference),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (crossing_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    reference_phase reference_trim (
        .clock           (system_clock),
        .reset           (power_up_reset),
        .start           (phase_start),
        .steps           (phase_steps),
        .phase_direction (phase_direction),
        .phase_step      (phase_step),
        .offset          (phase_offset),
        .busy            (phase_busy)
    );

    // SYSTEM PLL
    // VCO 500 MHz. Both outputs divide by four, an even divider, so that TXC keeps a 50 % duty cycle.
    // CLKOS is the RGMII transmit clock, SHIFTED_CPHASE - 3 VCO periods of 2.0 ns and SHIFTED_FPHASE
    // eighths of one after CLKOP, 1.75 ns by default (note "Ethernet ports", section "RGMII timing
    // budget").
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .CLKOP_DIV        (4),
        .CLKOS_DIV        (4),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_CPHASE     (SHIFTED_CPHASE),
        .CLKOS_FPHASE     (SHIFTED_FPHASE),
        .FEEDBK_PATH      ("CLKOP")
    ) system_pll (
        .CLKI         (oscillator),
        .CLKFB        (system_clock),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (system_clock),
        .CLKOS        (system_clock_shifted),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (system_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // EDGE CLOCKS
    // The upper-left PLL has no dedicated route to the right banks' ECLKSYNCB. The edge clock
    // bridge carries CLKOP across, so both sides run from one PLL output.
    wire bridged_clock;

    ECLKSYNCB left_edge (
        .ECLKI (link_clock),
        .STOP  (1'b0),
        .ECLKO (eclk_left)
    );

    ECLKBRIDGECS edge_bridge (
        .CLK0   (link_clock),
        .CLK1   (),
        .SEL    (1'b0),
        .ECSOUT (bridged_clock)
    );

    ECLKSYNCB right_edge (
        .ECLKI (bridged_clock),
        .STOP  (1'b0),
        .ECLKO (eclk_right)
    );

    // DIVIDED CLOCKS
    wire left_divider_reset;
    wire right_divider_reset;

    CLKDIVF #(
        .DIV ("2.0")
    ) left_divider (
        .CLKI    (eclk_left),
        .RST     (left_divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (core_clock)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) right_divider (
        .CLKI    (eclk_right),
        .RST     (right_divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk_right)
    );

    // GRIDS
    wire [1:0] phase_good;
    wire [1:0] phase_bad;
    wire       left_zero;
    wire       right_zero;
    wire       grid_reset;
    wire       divider_reset;

    assign left_divider_reset = divider_reset;
    assign right_divider_reset = divider_reset;

    crossing_grid #(
        .GOOD_CROSSINGS (GOOD_CROSSINGS)
    ) left_grid (
        .clock          (core_clock),
        .restart        (grid_reset),
        .reference      (phase_reference),
        .partner_zero   (right_zero),
        .slot           (slot),
        .slot_zero      (left_zero),
        .phase_good     (phase_good[0]),
        .phase_bad      (phase_bad[0])
    );

    crossing_grid #(
        .GOOD_CROSSINGS (GOOD_CROSSINGS)
    ) right_grid (
        .clock          (sclk_right),
        .restart        (grid_reset),
        .reference      (phase_reference),
        .partner_zero   (left_zero),
        .slot           (slot_right),
        .slot_zero      (right_zero),
        .phase_good     (phase_good[1]),
        .phase_bad      (phase_bad[1])
    );

    // DIVIDER RESTART
    level_synchronizer lock_sync (
        .clock        (system_clock),
        .level        (crossing_lock),
        .synchronized (crossing_lock_system)
    );

    divider_restart #(
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) restart_control (
        .clock         (system_clock),
        .reset         (power_up_reset),
        .enable        (crossing_lock_system),
        .scan          (scan),
        .rearm         (rearm),
        .restart       (restart),
        .phase_good    (phase_good),
        .phase_bad     (phase_bad),
        .divider_reset (divider_reset),
        .grid_reset    (grid_reset),
        .grid_good     ({right_grid_good, grid_good})
    );

endmodule

`default_nettype wire
