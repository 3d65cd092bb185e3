`timescale 1ns/1ps

module stretch_tb #(
    // The board stretches the PHY reset by 1,250,000 cycles and waits 2,500,000 more for MDIO. The
    // bench shortens both to keep the run short, and DEVICE_STRETCH lets a planted build differ.
    parameter integer STRETCH = 200,
    parameter integer STARTUP = 500,
    parameter integer DEVICE_STRETCH = STRETCH
);

    localparam realtime SYSTEM_PERIOD = 8.0;
    localparam integer HALF_PERIOD = 32;

    // CLOCKS
    logic system_clock = 1'b0;
    logic core_clock = 1'b0;

    always #4 system_clock = !system_clock;
    always #4.1667 core_clock = !core_clock;

    // DEVICE
    logic board_reset_n = 1'b0;
    logic system_lock = 1'b0;
    logic [3:0] soft_reset = 4'd0;

    wire power_up_reset, system_reset, phy_reset_n, management_reset;
    wire mdc, mdio_out, mdio_enable, configured;
    wire [31:0] access_status;

    board_resets #(.PHY_RESET_CYCLES(DEVICE_STRETCH)) resets (
        .system_clock         (system_clock),
        .core_clock           (core_clock),
        .sclk_right           (core_clock),
        .phy_a_rx_clock       (system_clock),
        .phy_b_rx_clock       (system_clock),
        .board_reset_n        (board_reset_n),
        .system_lock          (system_lock),
        .crossing_lock_system (1'b1),
        .grid_good            (1'b1),
        .right_grid_good      (1'b1),
        .guard_tripped        (1'b0),
        .soft_reset           (soft_reset),
        .phy_a_rx_present     (1'b1),
        .phy_b_rx_present     (1'b1),
        .power_up_reset       (power_up_reset),
        .system_reset         (system_reset),
        .core_reset           (),
        .right_reset          (),
        .phy_a_rx_reset       (),
        .phy_b_rx_reset       (),
        .phy_reset_n          (phy_reset_n),
        .management_reset     (management_reset)
    );

    // The MDIO line has its pull-up and no PHY answers.
    mdio_master #(.HALF_PERIOD(HALF_PERIOD), .STARTUP_CYCLES(STARTUP)) management (
        .clock         (system_clock),
        .reset         (management_reset),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_enable   (mdio_enable),
        .mdio_in       (1'b1),
        .access_start  (1'b0),
        .access_value  (27'd0),
        .access_status (access_status),
        .configured    (configured)
    );

    // EDGE TIMES
    realtime power_up_release = 0.0;
    realtime phy_release = 0.0;
    realtime management_release = 0.0;
    realtime mdio_start = 0.0;
    integer early_pins = 0;
    integer early_mdio = 0;
    integer mdc_edges = 0;

    always @(negedge power_up_reset)
        power_up_release = $realtime;

    always @(posedge phy_reset_n) begin
        phy_release = $realtime;
        mdio_start = 0.0;
        mdc_edges = 0;
    end

    always @(negedge management_reset)
        management_release = $realtime;

    always @(posedge mdio_enable)
        if (mdio_start == 0.0)
            mdio_start = $realtime;

    always @(mdc)
        if (phy_reset_n && mdio_start == 0.0)
            mdc_edges = mdc_edges + 1;

    always @(posedge system_clock) begin
        if (power_up_reset && phy_reset_n)
            early_pins = early_pins + 1;
        if (mdio_enable && (!phy_reset_n || $realtime < phy_release + STARTUP * SYSTEM_PERIOD))
            early_mdio = early_mdio + 1;
        if (mdc && management_reset)
            early_mdio = early_mdio + 1;
    end

    // CHECKS
    `include "planted_checks.svh"

    function automatic integer cycles(input realtime span);
        return integer'(span / SYSTEM_PERIOD);
    endfunction

    // MDC runs during the wait. The first frame starts on an MDC period boundary, which may add up
    // to one period to the wait.
    function automatic bit start_in_time(input integer wait_cycles);
        if (plant)
            return wait_cycles < STARTUP;
        return wait_cycles >= STARTUP && wait_cycles <= STARTUP + 2 * HALF_PERIOD;
    endfunction

    // STEPS
    task automatic wait_cycles(input integer count);
        repeat (count)
            @(posedge system_clock);
    endtask

    task automatic wait_mdio;
        wait_cycles(STRETCH + STARTUP + 8 * HALF_PERIOD);
    endtask

    task automatic pulse_board;
        @(posedge system_clock);
        #1;
        board_reset_n = 1'b0;
        @(posedge system_clock);
        #1;
        board_reset_n = 1'b1;
    endtask

    task automatic pulse_system;
        @(posedge system_clock);
        soft_reset[0] <= 1'b1;
        @(posedge system_clock);
        soft_reset[0] <= 1'b0;
    endtask

    // POWER-UP
    integer reference_start;

    task automatic power_up;
        bit held;

        wait_cycles(20);
        board_reset_n = 1'b1;
        wait_cycles(300);
        held = !phy_reset_n && management_reset;
        system_lock = 1'b1;
        wait_mdio();
        reference_start = cycles(mdio_start - phy_release);
        $display("info  stretch %0d cycles, first MDIO frame %0d cycles after the PHY reset release, %0d MDC edges before it",
                 cycles(phy_release - power_up_release), reference_start, mdc_edges);
        check("PHY reset held until the system PLL locks", state(held, 1'b1));
        check("stretch of PHY_RESET_CYCLES after the power-up release",
              equal(cycles(phy_release - power_up_release), STRETCH));
        check("MDIO start-up waits its cycles from the end of the stretch",
              start_in_time(reference_start) && equal(cycles(management_release - phy_release), 0));
    endtask

    // SHORT BOARD RESET
    task automatic short_pulse;
        realtime pulse;
        bit fell;

        pulse_board();
        pulse = $realtime;
        #(SYSTEM_PERIOD);
        fell = !phy_reset_n && management_reset;
        wait_mdio();
        check("one-cycle board_reset_n pulse gives the whole stretch",
              state(fell, 1'b1) && equal(cycles(phy_release - power_up_release), STRETCH)
              && phy_release > pulse);
        check("MDIO start-up after a one-cycle pulse",
              start_in_time(cycles(mdio_start - phy_release)));
    endtask

    // SYSTEM RESETS
    task automatic system_resets;
        bit system_seen;

        pulse_board();
        wait_cycles(STRETCH / 2);
        pulse_system();
        wait_cycles(4);
        system_seen = system_reset;
        wait_cycles(STRETCH / 2 + STARTUP / 2);
        pulse_system();
        wait_mdio();
        check("system resets during the stretch and the wait change neither",
              state(system_seen, 1'b1) && equal(cycles(phy_release - power_up_release), STRETCH)
              && equal(cycles(mdio_start - phy_release), reference_start));
    endtask

    // BOARD RESET RESTARTS
    task automatic restarts;
        realtime first_release;
        bit stretch_restarted;
        bit wait_restarted;

        pulse_board();
        wait_cycles(STRETCH / 2);
        first_release = power_up_release;
        pulse_board();
        wait_mdio();
        stretch_restarted = power_up_release > first_release
                            && cycles(phy_release - power_up_release) == STRETCH;

        wait_cycles(STRETCH + STARTUP / 2);
        pulse_board();
        wait_mdio();
        wait_restarted = cycles(phy_release - power_up_release) == STRETCH
                         && cycles(mdio_start - phy_release) == reference_start;
        check("board_reset_n pulse restarts the stretch and the MDIO start-up",
              state(stretch_restarted && wait_restarted, 1'b1));
    endtask

    // SYSTEM PLL LOSS
    task automatic lock_loss;
        realtime lost;
        bit held;

        wait_cycles(10);
        system_lock = 1'b0;
        lost = $realtime;
        wait_cycles(STRETCH * 2);
        held = !phy_reset_n;
        system_lock = 1'b1;
        wait_mdio();
        check("system PLL loss holds the PHY reset and restarts the stretch",
              state(held, 1'b1) && equal(cycles(phy_release - power_up_release), STRETCH) && power_up_release > lost);
    endtask

    // RUN
    initial begin
        power_up();
        short_pulse();
        system_resets();
        restarts();
        lock_loss();
        check("PHY reset low while the power-up reset is asserted", equal(early_pins, 0));
        check("no MDIO activity before the start-up wait ends", equal(early_mdio, 0));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "PHY reset stretch test failed");
        $finish;
    end

endmodule
