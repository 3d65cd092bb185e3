// Clocking unit test: PLL lock, divider restarts, grid position, drift and clock loss.
`timescale 1ps/1ps

module clocking_tb #(
    parameter integer REFERENCE_CPHASE = 12
);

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

    board_clocking #(.REFERENCE_CPHASE(REFERENCE_CPHASE), .SETTLE_CYCLES(256)) dut (
        .crossing_clock       (crossing_clock),
        .oscillator           (oscillator),
        .power_up_reset       (power_up_reset),
        .scan                 (1'b0),
        .rearm                (1'b0),
        .restart              (1'b0),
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

    initial begin
        #(20us);
        check("both PLLs locked", crossing_lock && system_lock);
        check("both grids good", grid_good && right_grid_good);
        check("grid seen", slot_zero_seen > 100);
        check("slot 0 follows the reference edge, right grid equal", position_errors == 0);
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

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "clocking test failed");
        $finish;
    end

endmodule
