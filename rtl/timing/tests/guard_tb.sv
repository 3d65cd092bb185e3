`timescale 1ns/1fs

module guard_tb #(
    parameter integer MONITOR_BAND_LOW = 39000,
    parameter integer MONITOR_BAND_HIGH = 41000
);

    localparam integer WINDOW_CYCLES = 125000;
    localparam realtime SYSTEM_PERIOD = 8.0;
    localparam realtime MICROSECOND = 1.0e3;
    localparam realtime MILLISECOND = 1.0e6;

    // The meter and the verdict may lag the bench's window end by a synchronizer and a register, and
    // the bench changes the clock this long after a window end. Every time bound is widened by it.
    localparam realtime LATENCY = 4 * SYSTEM_PERIOD;

    // CLOCKS
    logic system_clock = 1'b0;
    logic core_clock = 1'b0;
    logic crossing_clock = 1'b0;
    realtime crossing_half = 12.5;
    bit crossing_running = 1'b1;

    always #4 system_clock = !system_clock;
    always #4.1667 core_clock = !core_clock;

    always begin
        #(crossing_half);
        if (crossing_running)
            crossing_clock = !crossing_clock;
    end

    // Edge counts are asked for a hundredth away from the whole number, away from the band edge, so
    // that the femtosecond rounding of the period never makes a window measure its neighbour.
    task automatic set_counts(input real counts);
        crossing_half = MILLISECOND / (2.0 * counts);
    endtask

    // DEVICE
    logic board_reset_n = 1'b0;
    logic system_lock = 1'b0;
    logic crossing_lock = 1'b1;
    logic grid_good = 1'b1;
    logic right_grid_good = 1'b1;
    logic guard_off = 1'b0;
    logic [3:0] soft_reset = 4'd0;

    wire power_up_reset, system_reset, core_reset;
    wire [31:0] frequency;
    wire guard_tripped;

    clock_monitor #(.BAND_LOW(MONITOR_BAND_LOW), .BAND_HIGH(MONITOR_BAND_HIGH)) monitor (
        .system_clock             (system_clock),
        .system_reset             (system_reset),
        .power_up_reset           (power_up_reset),
        .crossing_clock           (crossing_clock),
        .phy_a_rx_clock           (system_clock),
        .phy_b_rx_clock           (system_clock),
        .guard_off                (guard_off),
        .crossing_clock_frequency (frequency),
        .guard_tripped            (guard_tripped),
        .crossing_clock_present   (),
        .phy_a_rx_present         (),
        .phy_b_rx_present         ()
    );

    board_resets resets (
        .system_clock         (system_clock),
        .core_clock           (core_clock),
        .sclk_right           (core_clock),
        .phy_a_rx_clock       (system_clock),
        .phy_b_rx_clock       (system_clock),
        .board_reset_n        (board_reset_n),
        .system_lock          (system_lock),
        .crossing_lock_system (crossing_lock),
        .grid_good            (grid_good),
        .right_grid_good      (right_grid_good),
        .guard_tripped        (guard_tripped),
        .soft_reset           (soft_reset),
        .phy_a_rx_present     (1'b1),
        .phy_b_rx_present     (1'b1),
        .power_up_reset       (power_up_reset),
        .system_reset         (system_reset),
        .core_reset           (core_reset),
        .right_reset          (),
        .phy_a_rx_reset       (),
        .phy_b_rx_reset       (),
        .phy_reset_n          (),
        .management_reset     ()
    );

    // METER WINDOWS
    // The specification restarts the window at each system reset release and ends one every 1 ms.
    integer window_cycle = 0;
    realtime window_end = 0.0;
    realtime system_release = 0.0;
    event window_ended;

    always @(posedge system_clock) begin
        if (system_reset) begin
            window_cycle = 0;
        end else if (window_cycle == WINDOW_CYCLES - 1) begin
            window_cycle = 0;
            window_end = $realtime;
            -> window_ended;
        end else begin
            window_cycle = window_cycle + 1;
        end
    end

    always @(negedge system_reset)
        system_release = $realtime;

    // EDGE TIMES
    realtime trip_time = 0.0;
    realtime release_time = 0.0;
    realtime core_fall = 0.0;
    realtime update_time = 0.0;
    realtime first_update = 0.0;

    always @(posedge guard_tripped)
        trip_time = $realtime;

    always @(negedge guard_tripped)
        release_time = $realtime;

    always @(negedge core_reset)
        core_fall = $realtime;

    always @(frequency) begin
        update_time = $realtime;
        if (first_update == 0.0 && frequency != 0)
            first_update = $realtime;
    end

    // CORE HOLD
    integer tripped_cycles = 0;
    integer hold_misses = 0;
    integer early_trips = 0;
    integer trips_while_off = 0;
    bit watch_off = 1'b0;

    always @(posedge system_clock) begin
        tripped_cycles = guard_tripped ? tripped_cycles + 1 : 0;
        if (tripped_cycles >= 2 && !core_reset)
            hold_misses = hold_misses + 1;
        if (guard_tripped && first_update == 0.0)
            early_trips = early_trips + 1;
        if (guard_tripped && watch_off)
            trips_while_off = trips_while_off + 1;
    end

    // CHECKS
    `include "planted_checks.svh"

    function automatic bit near(input longint observed, input longint expected);
        return plant ? observed > expected + 2 : observed >= expected - 2 && observed <= expected + 2;
    endfunction

    function automatic bit spans(input realtime value, input realtime low, input realtime high);
        return plant ? value > high : value >= low && value <= high;
    endfunction

    function automatic bit between(input realtime value, input realtime low, input realtime high);
        return spans(value, low - LATENCY, high + LATENCY);
    endfunction

    // STEPS
    task automatic measure(input real counts);
        set_counts(counts);
        @(window_ended);
        #(LATENCY);
    endtask

    task automatic align;
        @(window_ended);
        #(LATENCY);
    endtask

    task automatic wait_guard(input bit value, input realtime limit);
        realtime give_up;

        give_up = $realtime + limit;
        while (guard_tripped != value && $realtime < give_up)
            @(posedge system_clock);
    endtask

    task automatic pulse_soft(input integer domain);
        @(posedge system_clock);
        soft_reset[domain] <= 1'b1;
        @(posedge system_clock);
        soft_reset[domain] <= 1'b0;
    endtask

    task automatic pulse_board;
        @(posedge system_clock);
        board_reset_n <= 1'b0;
        #(MICROSECOND);
        board_reset_n <= 1'b1;
    endtask

    // The core reset leaves on the third core clock edge after the hold, which the bench waits for.
    task automatic core_followed(output bit followed);
        wait ($realtime > release_time + 16 * SYSTEM_PERIOD);
        followed = core_fall >= release_time && core_fall <= release_time + 16 * SYSTEM_PERIOD;
    endtask

    // CONFIGURATION AND FIRST TRIP
    task automatic configuration;
        bit zero_at_start;

        set_counts(45000.0);
        #(MICROSECOND);
        board_reset_n = 1'b1;
        #(MICROSECOND);
        system_lock = 1'b1;
        zero_at_start = frequency == 0;
        align;
        check("released after configuration",
              equal(early_trips, 0) && state(zero_at_start, 1'b1) && state(guard_tripped, 1'b1));
        $display("info  first measurement %.0f ns after the release, verdict %.0f ns after the window end",
                 first_update - system_release, trip_time - window_end);
        check("first measurement 1 ms after the system reset release",
              between(first_update - system_release, MILLISECOND, MILLISECOND));
        check("one measurement outside trips", state(guard_tripped, 1'b1) && near(frequency, 45000));
    endtask

    // RELEASE AFTER TWO
    task automatic release_rule;
        bit held_after_one;
        bit held_between;
        bit followed;

        measure(40000.0);
        held_after_one = guard_tripped;
        measure(40000.0);
        core_followed(followed);
        check("one measurement inside does not release", state(held_after_one, 1'b1));
        check("two successive measurements inside release", state(guard_tripped, 1'b0));
        check("core released after the guard", state(followed, 1'b1));

        measure(45000.0);
        held_between = guard_tripped;
        measure(40000.0);
        held_between = held_between && guard_tripped;
        measure(45000.0);
        held_between = held_between && guard_tripped;
        measure(40000.0);
        held_between = held_between && guard_tripped;
        measure(40000.0);
        check("an inside measurement between outside ones does not release",
              state(held_between, 1'b1) && state(guard_tripped, 1'b0));
    endtask

    // BAND EDGES
    // Each edge is reached from a window a kilohertz away, so the change of clock between windows
    // cannot move a count.
    task automatic band_side(input string side, input integer inner, input integer outer, input real offset);
        bit kept;
        bit held;

        measure(real'(inner) + offset);
        measure(real'(inner) + offset);
        kept = !guard_tripped;
        measure(real'(inner) + offset);
        check({"band ", side, " edge ", $sformatf("%0d", inner), " counts inside"},
              equal(frequency, inner) && state(kept && !guard_tripped, 1'b1));

        measure(real'(outer) - offset);
        check({"band ", side, " edge ", $sformatf("%0d", outer), " counts outside"},
              equal(frequency, outer) && state(guard_tripped, 1'b1));

        measure(real'(inner) + offset);
        held = guard_tripped;
        measure(real'(inner) + offset);
        check({"two measurements at ", $sformatf("%0d", inner), " counts release"},
              equal(frequency, inner) && state(held, 1'b1) && state(guard_tripped, 1'b0));
    endtask

    task automatic band_edges;
        band_side("low", 39000, 38999, 0.01);
        band_side("high", 41000, 41001, -0.01);
        measure(40000.0);
    endtask

    // TRIP AND RELEASE TIMES
    // Steps are placed where the window that holds the step stays on the old side of the band, which
    // the figures of the specification assume.
    task automatic step_times;
        realtime step;
        realtime trip_early, trip_late, release_early, release_late;

        measure(40000.0);
        step = $realtime;
        set_counts(42000.0);
        wait_guard(1'b1, 3.0 * MILLISECOND);
        trip_early = guard_tripped ? trip_time - step : 0.0;

        align;
        step = $realtime;
        set_counts(40000.0);
        wait_guard(1'b0, 4.0 * MILLISECOND);
        release_early = !guard_tripped ? release_time - step : 0.0;

        align;
        #(10.0 * MICROSECOND);
        step = $realtime;
        set_counts(41002.0);
        wait_guard(1'b1, 3.0 * MILLISECOND);
        trip_late = guard_tripped ? trip_time - step : 0.0;

        align;
        #(10.0 * MICROSECOND);
        step = $realtime;
        set_counts(39200.0);
        crossing_running = 1'b0;
        #(20.0 * MICROSECOND);
        crossing_running = 1'b1;
        wait_guard(1'b0, 4.0 * MILLISECOND);
        release_late = !guard_tripped ? release_time - step : 0.0;

        $display("info  trip %.3f and %.3f ms, release %.3f and %.3f ms after the step",
                 trip_early / MILLISECOND, trip_late / MILLISECOND, release_early / MILLISECOND,
                 release_late / MILLISECOND);
        check("trip 1 to 2 ms after a step out of the band",
              between(trip_early, MILLISECOND, 2.0 * MILLISECOND) && between(trip_late, MILLISECOND, 2.0 * MILLISECOND));
        check("release 2 to 3 ms after a step into the band",
              between(release_early, 2.0 * MILLISECOND, 3.0 * MILLISECOND)
              && between(release_late, 2.0 * MILLISECOND, 3.0 * MILLISECOND));
        measure(40000.0);
    endtask

    // STOPPED CLOCK
    task automatic stops;
        bit short_kept;
        bit long_tripped;
        bit zero_tripped;
        realtime back;
        realtime lost;
        bit followed;

        measure(40000.0);
        #(400.0 * MICROSECOND);
        crossing_running = 1'b0;
        #(20.0 * MICROSECOND);
        crossing_running = 1'b1;
        align;
        short_kept = !guard_tripped && frequency >= 39000 && frequency < 39300;
        check("a stop of 20 us does not trip", state(short_kept, 1'b1));

        #(400.0 * MICROSECOND);
        crossing_running = 1'b0;
        #(30.0 * MICROSECOND);
        crossing_running = 1'b1;
        align;
        long_tripped = guard_tripped && frequency < 39000;
        measure(40000.0);
        measure(40000.0);

        crossing_running = 1'b0;
        align;
        zero_tripped = guard_tripped && frequency < 100;
        check("a stopped clock trips", state(long_tripped && zero_tripped, 1'b1));

        // The PLL loses lock and the grids fail with the clock, and come back before the guard releases.
        crossing_lock = 1'b0;
        grid_good = 1'b0;
        right_grid_good = 1'b0;
        #(2.0 * MILLISECOND);
        align;
        #(100.0 * MICROSECOND);
        set_counts(40000.0);
        crossing_running = 1'b1;
        back = $realtime;
        #(50.0 * MICROSECOND);
        crossing_lock = 1'b1;
        #(50.0 * MICROSECOND);
        grid_good = 1'b1;
        right_grid_good = 1'b1;
        lost = 0.0;
        wait_guard(1'b0, 4.0 * MILLISECOND);
        lost = !guard_tripped ? release_time - back : 0.0;
        core_followed(followed);
        $display("info  released %.3f ms after the clock returned", lost / MILLISECOND);
        check("trip with a clock loss holds the core until two measurements inside",
              between(lost, 2.0 * MILLISECOND, 3.0 * MILLISECOND) && state(followed, 1'b1));
    endtask

    // RESETS
    task automatic reset_keeps(input bit board);
        longint previous;
        bit kept;
        string which;

        which = board ? "board_reset_n" : "a system reset";
        measure(45000.0);
        measure(40000.0);
        previous = frequency;
        kept = guard_tripped;
        set_counts(40100.0);
        if (board)
            pulse_board();
        else
            pulse_soft(0);
        wait (system_reset);
        while (system_reset) begin
            @(posedge system_clock);
            kept = kept && guard_tripped && frequency == previous;
        end
        kept = kept && guard_tripped && frequency == previous;
        wait_guard(1'b0, 2.0 * MILLISECOND);
        check({"verdict and last measurement kept through ", which}, state(kept, 1'b1));
        check({"in-band count kept through ", which},
              state(guard_tripped, 1'b0) && between(release_time - system_release, MILLISECOND, MILLISECOND));
        if (!board)
            check("meter window restarts at the system reset release",
                  near(frequency, 40100) && between(update_time - system_release, MILLISECOND, MILLISECOND));
    endtask

    task automatic soft_core;
        bit held;
        bit followed;

        measure(45000.0);
        measure(40000.0);
        #(100.0 * MICROSECOND);
        pulse_soft(1);
        #(10.0 * MICROSECOND);
        held = guard_tripped && core_reset;
        align;
        core_followed(followed);
        check("core soft reset while tripped ends with the core held",
              state(held, 1'b1) && state(guard_tripped, 1'b0) && state(followed, 1'b1));
    endtask

    // GUARD OFF
    task automatic guard_switch;
        realtime written;
        realtime rearmed;
        bit followed;

        measure(45000.0);
        #(200.0 * MICROSECOND);
        @(posedge system_clock);
        guard_off <= 1'b1;
        written = $realtime;
        #(4 * SYSTEM_PERIOD);
        core_followed(followed);
        check("guard off releases at once",
              state(guard_tripped, 1'b0) && spans(release_time - written, 0.0, 2 * SYSTEM_PERIOD)
              && state(followed, 1'b1));

        watch_off = 1'b1;
        measure(45000.0);
        pulse_soft(0);
        measure(45000.0);
        pulse_board();
        measure(45000.0);
        watch_off = 1'b0;
        check("guard off stays off through measurements and resets", equal(trips_while_off, 0));

        #(300.0 * MICROSECOND);
        @(posedge system_clock);
        guard_off <= 1'b0;
        rearmed = $realtime;
        wait_guard(1'b1, 2.0 * MILLISECOND);
        check("guard written back arms for the next measurement",
              state(guard_tripped, 1'b1) && trip_time > rearmed + 100.0 * MICROSECOND
              && between(trip_time - window_end, 0.0, 0.0));
        measure(40000.0);
        measure(40000.0);
    endtask

    // OTHER HOLDS
    // The guard joins the core hold beside the PLL lock and both grid verdicts, so each of those must
    // still hold the core alone while the guard is released.
    task automatic hold_alone(input integer source, output bit held, output bit freed);
        @(posedge system_clock);
        case (source)
            0: crossing_lock <= 1'b0;
            1: grid_good <= 1'b0;
            default: right_grid_good <= 1'b0;
        endcase
        #(20.0 * MICROSECOND);
        held = core_reset;
        @(posedge system_clock);
        crossing_lock <= 1'b1;
        grid_good <= 1'b1;
        right_grid_good <= 1'b1;
        #(20.0 * MICROSECOND);
        freed = !core_reset;
    endtask

    task automatic other_holds;
        bit held;
        bit freed;

        hold_alone(0, held, freed);
        check("crossing PLL unlocked alone holds the core", state(held && freed && !guard_tripped, 1'b1));
        hold_alone(1, held, freed);
        check("left grid verdict alone holds the core", state(held && freed && !guard_tripped, 1'b1));
        hold_alone(2, held, freed);
        check("right grid verdict alone holds the core", state(held && freed && !guard_tripped, 1'b1));
    endtask

    // STEPS INSIDE A WINDOW
    // A step that carries its own window across the band trips or releases one window early.
    task automatic window_steps;
        realtime step;
        realtime back;

        measure(40000.0);
        #(500.0 * MICROSECOND);
        step = $realtime;
        set_counts(45000.0);
        wait_guard(1'b1, 3.0 * MILLISECOND);
        $display("info  trip %.3f ms after a step 0.5 ms into a window", (trip_time - step) / MILLISECOND);
        check("trip within 2 ms of a step inside a window", between(trip_time - step, 0.0, 2.0 * MILLISECOND));

        align;
        set_counts(41500.0);
        align;
        #(500.0 * MICROSECOND);
        step = $realtime;
        set_counts(40000.0);
        wait_guard(1'b0, 4.0 * MILLISECOND);
        $display("info  release %.3f ms after a step 0.5 ms into a window", (release_time - step) / MILLISECOND);
        check("release 1 to 3 ms after a step inside a window",
              between(release_time - step, MILLISECOND, 3.0 * MILLISECOND));

        crossing_running = 1'b0;
        crossing_lock = 1'b0;
        align;
        align;
        #(5.0 * MICROSECOND);
        crossing_running = 1'b1;
        back = $realtime;
        #(50.0 * MICROSECOND);
        crossing_lock = 1'b1;
        wait_guard(1'b0, 4.0 * MILLISECOND);
        $display("info  release %.3f ms after the clock returned 5 us into a window", (release_time - back) / MILLISECOND);
        check("release 1.975 to 3 ms after the clock returns",
              between(release_time - back, 1.975 * MILLISECOND, 3.0 * MILLISECOND));
    endtask

    // RUN
    initial begin
        configuration();
        release_rule();
        if ($test$plusargs("edges")) begin
            band_edges();
        end else begin
            band_edges();
            step_times();
            stops();
            reset_keeps(1'b0);
            reset_keeps(1'b1);
            soft_core();
            guard_switch();
            other_holds();
            window_steps();
            check("core hold follows the verdict", equal(hold_misses, 0));
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "guard test failed");
        $finish;
    end

endmodule
