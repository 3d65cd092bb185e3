// Timing unit test: grid, counter set and check, resync, accepts, load slots and command masking.
`timescale 1ns/1ps

module timing_unit_tb;

    localparam integer ORBIT = 20;

    logic clock = 1'b0;
    logic reset = 1'b1;
    logic [1:0] slot = 2'd0;
    logic [1:0] fast_command_slot = 2'd1;
    logic [9:0] fast_command_word = 10'd0;
    logic fast_command_valid = 1'b1;
    logic fast_command_bc0_marker = 1'b0;
    logic fast_command_failed = 1'b0;
    logic [11:0] orbit_length;
    logic resync_request = 1'b0;
    logic counter_clear = 1'b0;

    wire [1:0] grid_slot, grid_slot_next, neighbor_load_slot, sorter_load_slot;
    wire search_start;
    wire [11:0] reference_crossing;
    wire counter_set, resync, resync_active, accept, spy_trigger, commands_lost;
    wire [31:0] orbit_count, accept_count;
    wire [15:0] bc0_mismatches, dropped_commands, inactive_crossings;

    timing_unit dut (.*);

    always #4.1667 clock = !clock;

    // FAST-COMMAND LANE
    // The bench keeps its own orbit and sends BC0 on its crossing 0. The word of one crossing is
    // presented from one slot after its read slot, as the lane does.
    integer bench_crossing = 0;
    integer word_crossing = 0;
    integer extra_command = 0;
    bit send_bc0 = 1'b1;

    always @(posedge clock) begin
        slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
        if (slot == 2'd2)
            bench_crossing = (bench_crossing + 1) % ORBIT;
        if (slot == fast_command_slot) begin
            word_crossing <= bench_crossing;
            fast_command_word <= 10'(extra_command) | {9'd0, send_bc0 && bench_crossing == 0};
            fast_command_bc0_marker <= bench_crossing == 0;
            extra_command = 0;
        end
    end

    task automatic send(input integer command);
        extra_command = command;
        repeat (3) @(posedge clock);
    endtask

    task automatic crossings(input integer count);
        repeat (3 * count) @(posedge clock);
    endtask

    // Offset between the counter and the bench orbit, sampled in slot 0.
    function automatic integer offset();
        offset = (int'(reference_crossing) - bench_crossing + 2 * ORBIT) % ORBIT;
    endfunction

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            passed = passed + 1;
            $display("pass  %s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL  %s (counter %0d, bench crossing %0d)", name, reference_crossing, bench_crossing);
        end
    endtask

    // GRID CHECK
    // In grid slot 0 the counter holds the crossing of the word presented in the slot before, and it keeps
    // that value for the whole grid crossing.
    integer grid_errors = 0;
    integer grid_checks = 0;
    logic [11:0] crossing_value = 12'd0;

    always @(posedge clock) begin
        if (!reset && counter_set && grid_slot == 2'd0) begin
            grid_checks = grid_checks + 1;
            crossing_value = reference_crossing;
            if (int'(reference_crossing) != word_crossing)
                grid_errors = grid_errors + 1;
        end
        if (!reset && counter_set && grid_slot != 2'd0 && reference_crossing != crossing_value)
            grid_errors = grid_errors + 1;
    end

    // NEXT GRID SLOT
    // The lanes' early pointer relies on the announced slot in every cycle, the grid jumps included.
    integer next_errors = 0;
    logic [1:0] announced = 2'd0;

    always @(posedge clock) begin
        if (grid_slot != announced)
            next_errors = next_errors + 1;
        announced = grid_slot_next;
    end

    integer resyncs = 0;
    integer accepts = 0;

    always @(posedge clock) begin
        if (resync)
            resyncs = resyncs + 1;
        if (accept)
            accepts = accepts + 1;
    end

    initial begin : run
        integer k;
        integer mismatches;
        integer first_offset;
        orbit_length = $test$plusargs("wrong_orbit") ? 12'(ORBIT + 1) : 12'(ORBIT);
        repeat (12) @(posedge clock);
        @(posedge clock iff slot == 2'd2);
        reset <= 1'b0;
        crossings(5);
        check("counter not set after reset", !counter_set);

        // first BC0 sets the counter
        crossings(ORBIT + 2);
        check("BC0 sets the counter", counter_set);
        @(posedge clock iff slot == 2'd0);
        first_offset = offset();
        mismatches = 0;
        for (k = 0; k < 3 * ORBIT; k = k + 1) begin
            @(posedge clock iff slot == 2'd0);
            if (offset() != first_offset)
                mismatches = mismatches + 1;
        end
        check("counter follows the orbit for three orbits", mismatches == 0 && bc0_mismatches == 16'd0);
        check("grid crossing holds the crossing of the word read before it", grid_checks > 3 * ORBIT && grid_errors == 0);
        check("orbits counted", orbit_count >= 32'd3);

        // misplaced BC0 is counted, counter kept
        send(1);
        crossings(1);
        @(posedge clock iff slot == 2'd0);
        check("misplaced BC0 counted, counter kept", bc0_mismatches == 16'd1 && offset() == first_offset);

        // resync re-arms, the next BC0 sets the counter again
        send(2);
        crossings(1);
        check("resync pulse and counter re-armed", resyncs == 1 && !counter_set && resync_active);
        @(posedge clock iff slot == 2'd0);
        bench_crossing = (bench_crossing + 7) % ORBIT;
        crossings(ORBIT + 2);
        @(posedge clock iff slot == 2'd0);
        check("BC0 after resync sets the counter on the new orbit", counter_set && offset() == first_offset && bc0_mismatches == 16'd1);
        check("outputs held after the resync", resync_active || ORBIT < 16);
        crossings(20);
        check("resync over after the pipeline", !resync_active);

        // register resync request
        resync_request <= 1'b1;
        @(posedge clock);
        resync_request <= 1'b0;
        @(posedge clock);
        check("register resync request", resyncs == 2 && !counter_set);

        // accepts and event counter reset
        send_bc0 = 1'b0;
        send(4);
        send(4);
        send(4);
        crossings(1);
        check("three accepts counted", accept_count == 32'd3 && accepts == 3);
        send(16);
        crossings(1);
        check("event counter reset clears", accept_count == 32'd0);
        send(20);
        crossings(1);
        check("reset with an accept counts one", accept_count == 32'd1);

        // masked lane decodes nothing
        fast_command_valid <= 1'b0;
        send(4 + 2);
        crossings(1);
        fast_command_valid <= 1'b1;
        check("invalid word ignored", accept_count == 32'd1 && resyncs == 2);

        // grid and load slots follow the read slot
        mismatches = 0;
        for (k = 0; k < 3; k = k + 1) begin
            fast_command_slot = k[1:0];
            crossings(2);
            repeat (3) begin
                @(posedge clock);
                #1;
                if ((grid_slot == 2'd0) != (slot == 2'((k + 2) % 3)) || search_start != (slot == k[1:0]))
                    mismatches = mismatches + 1;
            end
            if (neighbor_load_slot != 2'((k + 2) % 3) || sorter_load_slot != k[1:0])
                mismatches = mismatches + 1;
        end
        check("grid slot 0 and neighbor load at read slot plus two, search start and sorter load at the read slot",
              mismatches == 0);
        check("next grid slot announced in the cycle before, through reset and read-slot moves", next_errors == 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "timing unit test failed");
        $finish;
    end

endmodule
