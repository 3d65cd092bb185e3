// Clocking unit test: PLL lock, divider restarts, grid position, drift, clock loss, scan control and pairing.
`timescale 1ps/1ps

module clocking_tb #(
    parameter integer REFERENCE_CPHASE = 12,
    parameter integer SETTLE_CYCLES = 256
);

    localparam realtime CROSSING = 25000.0;
    localparam realtime VCO_PERIOD = CROSSING / 12.0;
    localparam realtime EDGE_PERIOD = 2.0 * VCO_PERIOD;
    localparam realtime CORE_PERIOD = 2.0 * EDGE_PERIOD;

    // STIMULUS CLOCKS
    realtime crossing_half = 12500.0;
    bit crossing_running = 1'b1;
    logic crossing_clock = 1'b0;
    logic oscillator = 1'b0;
    logic power_up_reset = 1'b1;

    always begin
        #(crossing_half);
        if (crossing_running)
            crossing_clock = !crossing_clock;
    end

    always #4000 oscillator = !oscillator;

    // DEVICE
    wire eclk_left, core_clock, eclk_right, sclk_right, system_clock;
    wire crossing_lock, system_lock, grid_good, right_grid_good;
    wire [1:0] slot, slot_right;
    logic scan = 1'b0;
    logic rearm = 1'b0;
    logic restart = 1'b0;

    board_clocking #(.REFERENCE_CPHASE(REFERENCE_CPHASE), .SETTLE_CYCLES(SETTLE_CYCLES)) dut (
        .crossing_clock       (crossing_clock),
        .oscillator           (oscillator),
        .power_up_reset       (power_up_reset),
        .scan                 (scan),
        .rearm                (rearm),
        .restart              (restart),
        .phase_start          (1'b0),
        .phase_steps          (8'd0),
        .phase_offset         (),
        .phase_busy           (),
        .eclk_left            (eclk_left),
        .core_clock           (core_clock),
        .eclk_right           (eclk_right),
        .sclk_right           (sclk_right),
        .system_clock         (system_clock),
        .crossing_lock        (crossing_lock),
        .crossing_lock_system (),
        .system_lock          (system_lock),
        .slot                 (slot),
        .slot_right           (slot_right),
        .grid_good            (grid_good),
        .right_grid_good      (right_grid_good)
    );

    always @(posedge system_clock or negedge system_lock)
        power_up_reset <= !system_lock;

    // GRID POSITION
    // Slot 0 must start within one core cycle after the crossing clock's rising edge.
    realtime last_crossing_edge;
    integer position_errors = 0;
    integer slot_zero_seen = 0;
    integer restarts = 0;

    always @(posedge crossing_clock)
        last_crossing_edge = $realtime;

    always @(posedge core_clock) begin
        if (grid_good && slot == 2'd0) begin
            slot_zero_seen = slot_zero_seen + 1;
            if ($realtime - last_crossing_edge > 8400.0 || right_grid_good && slot_right !== slot) begin
                if (position_errors < 5)
                    $display("info  %t slot 0 %0t after the crossing edge, right slot %0d", $realtime, $realtime - last_crossing_edge, slot_right);
                position_errors = position_errors + 1;
            end
        end
    end

    always @(posedge dut.left_grid.phase_bad)
        restarts = restarts + 1;

    // DIVIDER OFFSET
    // Time from the last core clock edge to each sclk_right edge, folded into one core period and
    // kept as a range. Two edges in the same time step may run in either order, and an edge after
    // a stop is skipped.
    realtime last_core_edge = 0.0;
    realtime offset_low = 1.0e9;
    realtime offset_high = -1.0e9;

    always @(posedge core_clock)
        last_core_edge = $realtime;

    always @(posedge sclk_right) begin : fold
        realtime offset;
        offset = $realtime - last_core_edge;
        if (last_core_edge > 0.0 && offset < 2.0 * CORE_PERIOD) begin
            if (offset > CORE_PERIOD - 100.0)
                offset = offset - CORE_PERIOD;
            if (offset < offset_low)
                offset_low = offset;
            if (offset > offset_high)
                offset_high = offset;
        end
    end

    task automatic clear_offsets;
        offset_low = 1.0e9;
        offset_high = -1.0e9;
    endtask

    // RESTART OBSERVATION
    integer system_cycles = 0;
    integer left_divider_restarts = 0;
    integer right_divider_restarts = 0;
    realtime left_release = 0.0;
    realtime right_release = 0.0;
    realtime left_good_time = 0.0;
    realtime right_good_time = 0.0;
    realtime port_good_time = 0.0;
    realtime rearm_time = 0.0;
    bit both_good_seen = 1'b0;

    always @(posedge system_clock) begin
        system_cycles = system_cycles + 1;
        if (grid_good && right_grid_good)
            both_good_seen = 1'b1;
    end

    always @(posedge rearm) begin
        rearm_time = $realtime;
        port_good_time = 0.0;
    end

    always @(posedge dut.left_divider_reset)
        left_divider_restarts = left_divider_restarts + 1;

    always @(posedge dut.right_divider_reset)
        right_divider_restarts = right_divider_restarts + 1;

    always @(negedge dut.left_grid.grid.reset)
        left_release = $realtime;

    always @(negedge dut.right_grid.grid.reset)
        right_release = $realtime;

    always @(posedge dut.left_grid.phase_good)
        left_good_time = $realtime;

    always @(posedge dut.right_grid.phase_good)
        right_good_time = $realtime;

    // The status bits still show the old verdicts in the cycle after the re-arm pulse.
    always @(posedge system_clock)
        if (grid_good && right_grid_good && port_good_time == 0.0 && $realtime - rearm_time > 16000.0)
            port_good_time = $realtime;

    // REFERENCE CHECK ALONE
    // Counts the divider restarts before which both grids had read low, high, low from the
    // reference at a checked slot 0, whatever the pairing check said.
    bit left_reference_passed = 1'b0;
    bit right_reference_passed = 1'b0;
    integer reference_pass_both = 0;

    always @(posedge core_clock)
        if (slot == 2'd0 && dut.left_grid.grid.primed == 3'd7 && dut.left_grid.grid.history == 3'b010)
            left_reference_passed = 1'b1;

    always @(posedge sclk_right)
        if (slot_right == 2'd0 && dut.right_grid.grid.primed == 3'd7 && dut.right_grid.grid.history == 3'b010)
            right_reference_passed = 1'b1;

    always @(posedge dut.left_divider_reset) begin
        if (left_reference_passed && right_reference_passed)
            reference_pass_both = reference_pass_both + 1;
        left_reference_passed = 1'b0;
        right_reference_passed = 1'b0;
    end

    // CONTROL PULSES
    task automatic pulse_rearm;
        @(posedge system_clock);
        rearm <= 1'b1;
        @(posedge system_clock);
        rearm <= 1'b0;
    endtask

    task automatic pulse_restart;
        @(posedge system_clock);
        restart <= 1'b1;
        @(posedge system_clock);
        restart <= 1'b0;
    endtask

    task automatic set_scan(input bit value);
        @(posedge system_clock);
        scan <= value;
    endtask

    // Waits for the controller to reach RUN and returns the system cycles taken.
    task automatic cycles_to_run(output integer cycles);
        integer start;
        start = system_cycles;
        while (dut.restart_control.state != 2'd2 && system_cycles - start < 4 * SETTLE_CYCLES)
            @(posedge system_clock);
        cycles = system_cycles - start;
    endtask

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            passed = passed + 1;
            $display("pass  %s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL  %s", name);
        end
    endtask

    // A listed miss that fails does not fail the run, and one that passes does, so the list keeps
    // to the differences from the specification that are still there.
    integer listed = 0;

    task automatic known_miss(input string name, input bit condition, input string reason);
        if (condition) begin
            failed = failed + 1;
            $display("FAIL  %s passes but is listed as a miss", name);
        end else begin
            listed = listed + 1;
            $display("FAIL (listed miss)  %s, %s", name, reason);
        end
    endtask

    // NOMINAL SEQUENCE
    task automatic nominal;
        #(20us);
        check("both PLLs locked", crossing_lock && system_lock);
        check("both grids good", grid_good && right_grid_good);
        check("grid seen", slot_zero_seen > 100);
        check("slot 0 follows the reference edge, right grid equal", position_errors == 0);
        $display("info  right divider %0.0f to %0.0f ps after the left", offset_low, offset_high);
        check("right divider on the left divider's edge", offset_low > -10.0 && offset_high < 10.0);
        $display("info  left divider phase rejected %0d times", restarts);

        // slow drift of 50 ppm
        crossing_half = 12500.0 * 1.00005;
        slot_zero_seen = 0;
        #(20us);
        check("grid kept through 50 ppm drift", grid_good && right_grid_good && position_errors == 0 && slot_zero_seen > 100);

        // clock loss and return
        crossing_running = 1'b0;
        #(5us);
        check("clock loss drops lock and grid", !crossing_lock && !grid_good && !right_grid_good);
        crossing_running = 1'b1;
        crossing_half = 12500.0;
        #(30us);
        check("grid back after clock return", crossing_lock && grid_good && right_grid_good && position_errors == 0);
        $display("info  left divider phase rejected %0d times", restarts);
        check("restart loop exercised", restarts >= 1);
    endtask

    // SCAN SEQUENCE
    // A per-side reference delay of 1.5 VCO periods puts that side's rise half a VCO period past
    // its window. The slot numbering stays, so only that side's own reference check fails.
    task automatic scan_control;
        integer restarts_before;
        integer cycles;

        set_scan(1'b1);
        #(2us);
        restarts_before = left_divider_restarts;
        dut.right_grid.reference_delay = 1.5 * VCO_PERIOD;
        #(3us);
        check("scan: right verdict lost, no divider restart", left_divider_restarts == restarts_before && dut.restart_control.state == 2'd2);
        check("scan: status shows left good, right lost", grid_good && !right_grid_good && dut.phase_bad == 2'b10);

        dut.right_grid.reference_delay = 0.0;
        pulse_rearm();
        #(3us);
        dut.left_grid.reference_delay = 1.5 * VCO_PERIOD;
        #(3us);
        check("scan: left verdict lost, no divider restart", left_divider_restarts == restarts_before && dut.restart_control.state == 2'd2);
        check("scan: status shows left lost, right good", !grid_good && right_grid_good && dut.phase_bad == 2'b01);

        // re-arm and return of the verdicts
        dut.left_grid.reference_delay = 0.0;
        #(1us);
        left_good_time = 0.0;
        right_good_time = 0.0;
        pulse_rearm();
        repeat (3) @(posedge system_clock);
        check("re-arm clears both verdicts", !grid_good && !right_grid_good && dut.phase_good == 2'b00 && dut.phase_bad == 2'b00);
        #(2us);
        $display("info  re-arm: left verdict %0.2f crossings after its grid reset released, right %0.2f",
                 (left_good_time - left_release) / CROSSING, (right_good_time - right_release) / CROSSING);
        $display("info  re-arm: status bits back %0.2f crossings after the re-arm pulse", (port_good_time - rearm_time) / CROSSING);
        check("re-arm: verdicts back after 21 to 23 crossings from the release",
              left_good_time - left_release > 21.0 * CROSSING && left_good_time - left_release <= 23.0 * CROSSING
              && right_good_time - right_release > 21.0 * CROSSING && right_good_time - right_release <= 23.0 * CROSSING);
        check("re-arm: status bits back within 23 crossings, the 8-cycle hold and the synchronizers",
              port_good_time > rearm_time && port_good_time - rearm_time <= 23.0 * CROSSING + 12.0 * 8000.0 + 3.0 * CORE_PERIOD);
        check("re-arm leaves the dividers", left_divider_restarts == restarts_before && right_divider_restarts == restarts_before
              && grid_good && right_grid_good && position_errors == 0);

        // restart with scan set
        pulse_restart();
        cycles_to_run(cycles);
        $display("info  restart with scan: RUN after %0d system cycles", cycles);
        #(10us);
        check("restart with scan restarts both dividers once",
              left_divider_restarts == restarts_before + 1 && right_divider_restarts == restarts_before + 1
              && dut.restart_control.state == 2'd2);
        check("after the restart the status follows the verdicts", {right_grid_good, grid_good} == dut.phase_good);

        // restart without scan, the loop settles
        set_scan(1'b0);
        restarts_before = left_divider_restarts;
        pulse_restart();
        #(30us);
        $display("info  restart without scan: %0d divider restarts", left_divider_restarts - restarts_before);
        check("restart without scan: both grids good again", left_divider_restarts > restarts_before
              && left_divider_restarts == right_divider_restarts && grid_good && right_grid_good);

        // scan set while HOLD runs
        pulse_restart();
        repeat (2) @(posedge system_clock);
        set_scan(1'b1);
        cycles_to_run(cycles);
        $display("info  scan set in HOLD: RUN after %0d system cycles", cycles);
        restarts_before = left_divider_restarts;
        #(10us);
        check("scan set in HOLD: RUN within the settle time, dividers kept", cycles <= SETTLE_CYCLES
              && left_divider_restarts == restarts_before && dut.restart_control.state == 2'd2);

        // scan set while SETTLE runs
        set_scan(1'b0);
        pulse_restart();
        wait (dut.restart_control.state == 2'd1);
        repeat (4) @(posedge system_clock);
        if (dut.restart_control.state == 2'd1) begin
            set_scan(1'b1);
            cycles_to_run(cycles);
            $display("info  scan set in SETTLE: RUN after %0d system cycles", cycles);
            restarts_before = left_divider_restarts;
            #(10us);
            check("scan set in SETTLE: RUN within the settle time, dividers kept", cycles <= SETTLE_CYCLES
                  && left_divider_restarts == restarts_before && dut.restart_control.state == 2'd2);
        end else begin
            check("scan set in SETTLE: controller still in SETTLE four cycles after its start", 1'b0);
        end

        // scan cleared, the loop settles
        set_scan(1'b0);
        #(30us);
        check("scan cleared: both grids good, position kept", grid_good && right_grid_good && position_errors == 0);

        // re-arm without scan
        restarts_before = left_divider_restarts;
        pulse_rearm();
        #(10us);
        $display("info  re-arm without scan: %0d divider restarts, grids good %b%b", left_divider_restarts - restarts_before,
                 right_grid_good, grid_good);
        check("re-arm without scan restarts both dividers, and both grids come back",
              left_divider_restarts > restarts_before && grid_good && right_grid_good);
    endtask

    // PAIRING SEQUENCE
    // Run with the right divider one edge-clock period late. The left reference rises 1.75 VCO
    // periods after the left slot-0 edge and the right one 2.25, a quarter period inside the
    // windows of opposite divider phases, so both reference checks pass only with the sides paired
    // wrongly.
    task automatic pairing;
        integer cycles;
        integer restarts_before;

        dut.left_grid.reference_delay = 0.75 * VCO_PERIOD;
        dut.right_grid.reference_delay = 1.25 * VCO_PERIOD;
        #(10us);
        clear_offsets();
        reference_pass_both = 0;
        restarts_before = left_divider_restarts;
        #(100us);
        $display("info  right divider %0.0f to %0.0f ps after the left", offset_low, offset_high);
        $display("info  %0d divider restarts, %0d of them after both reference checks had passed", left_divider_restarts - restarts_before, reference_pass_both);
        check("right divider one edge-clock period after the left", offset_low > EDGE_PERIOD - 10.0 && offset_high < EDGE_PERIOD + 10.0);
        check("both reference checks pass with opposite phases", reference_pass_both >= 10);
        check("restart loop kept running", left_divider_restarts - restarts_before >= 20);
        check("grids paired wrongly never both good", !both_good_seen);

        // scan set while the loop cannot settle
        set_scan(1'b1);
        cycles_to_run(cycles);
        $display("info  scan set in the restart loop: RUN after %0d system cycles", cycles);
        restarts_before = left_divider_restarts;
        #(10us);
        check("scan stops the restart loop within the settle time", cycles <= SETTLE_CYCLES
              && left_divider_restarts == restarts_before && dut.restart_control.state == 2'd2);
        check("scan: status follows each grid's own verdict", {right_grid_good, grid_good} == dut.phase_good);
    endtask

    // SETTLE TIME-OUT
    // Built with a settle time shorter than the first verdict, SETTLE always ends on the time-out.
    // Scan is set in the first HOLD cycle, which gives the longest way to RUN.
    task automatic settle_timeout;
        integer cycles;
        integer restarts_before;

        #(20us);
        $display("info  %0d divider restarts with a settle time of %0d system cycles", left_divider_restarts, SETTLE_CYCLES);
        check("short settle time: the loop restarts on the time-out", left_divider_restarts >= 10 && !grid_good && !right_grid_good);

        @(posedge dut.divider_reset);
        scan <= 1'b1;
        @(posedge system_clock);
        cycles_to_run(cycles);
        $display("info  scan set in the first HOLD cycle: RUN after %0d system cycles", cycles + 1);
        check("scan set in HOLD: RUN on the time-out within HOLD, the settle time and one cycle",
              cycles + 1 <= SETTLE_CYCLES + 9);
        restarts_before = left_divider_restarts;
        #(10us);
        check("scan set in HOLD: RUN on the time-out, dividers kept", dut.restart_control.state == 2'd2
              && left_divider_restarts == restarts_before);
    endtask

    initial begin
        if ($test$plusargs("pairing")) begin
            pairing();
        end else if ($test$plusargs("timeout")) begin
            settle_timeout();
        end else begin
            nominal();
            scan_control();
        end

        if (listed != 0)
            $display("%0d listed misses", listed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "clocking test failed");
        $finish;
    end

endmodule
