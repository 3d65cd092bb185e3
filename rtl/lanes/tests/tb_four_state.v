// Four-state check that no lane output is unknown once the resets have been applied.
`timescale 1ps/1ps

module tb_four_state;

    reg core_clock = 1'b0;
    reg eclk = 1'b0;
    reg core_reset = 1'b1;
    reg [1:0] slot = 2'd2;
    integer failures = 0;

    always #1042 eclk = !eclk;
    always @(posedge eclk) core_clock <= !core_clock;
    always @(posedge core_clock) slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;

    wire [31:0]  lane_read_data;
    wire [239:0] early_pads;
    wire [239:0] search_pads;
    wire [29:0]  upper_border;
    wire [19:0]  lower_border;
    wire [9:0]   fast_command_word;
    wire         early_bc0;
    wire         search_bc0;
    wire         fast_command_valid;
    wire         fast_command_bc0_marker;
    wire         fast_command_failed;
    wire         fast_command_past_limit;
    wire [29:0]  lane_locked;
    wire [29:0]  lane_active;
    wire [4:0]   neighbor_out;
    wire [3:0]   sorter_out;

    lane_receivers receivers (
        .core_clock(core_clock), .core_reset(core_reset), .eclk_left(eclk), .eclk_right(eclk),
        .sclk_right(core_clock), .right_reset(core_reset), .frontend_lane(24'd0), .neighbor_lane(5'd0),
        .fast_command_lane(1'b0), .slot(slot), .grid_slot(slot), .grid_slot_next(slot == 2'd2 ? 2'd0 : slot + 2'd1), .slot_right(slot),
        .reference_crossing(12'd0), .counter_set(1'b0), .resync(1'b0), .orbit_length(12'd3564),
        .lane_mask(30'd0), .read_slot(60'd0), .relock(30'd0), .eye_dwell(16'd4), .neighbor_read_delay(3'd5),
        .lane_error_limit(12'd2047), .run(1'b0),
        .counter_clear(1'b0), .lane_select(5'd3), .lane_register(3'd1), .lane_read_data(lane_read_data),
        .early_pads(early_pads), .early_bc0(early_bc0), .search_pads(search_pads), .upper_border(upper_border),
        .lower_border(lower_border), .search_bc0(search_bc0), .fast_command_word(fast_command_word),
        .fast_command_valid(fast_command_valid), .fast_command_bc0_marker(fast_command_bc0_marker),
        .fast_command_failed(fast_command_failed), .fast_command_past_limit(fast_command_past_limit),
        .lane_locked(lane_locked), .lane_active(lane_active)
    );

    lane_transmitters transmitters (
        .core_clock(core_clock), .core_reset(core_reset), .slot(slot), .neighbor_load_slot(2'd1), .sorter_load_slot(2'd2),
        .quiet(1'b0), .eclk_right(eclk),
        .sclk_right(core_clock), .right_reset(core_reset), .slot_right(slot), .neighbor_payload(50'd0),
        .neighbor_bc0(1'b0), .sorter_payload(40'd0), .sorter_bc0(1'b0), .neighbor_out(neighbor_out),
        .sorter_out(sorter_out)
    );

    // CONTROL OUTPUTS AFTER RESET
    initial begin
        repeat (12) @(posedge core_clock);
        core_reset = 1'b0;
        repeat (300) begin
            @(negedge core_clock);
            if (^{lane_locked, lane_active, fast_command_valid, fast_command_past_limit, early_bc0, search_bc0,
                  early_pads, search_pads, upper_border, lower_border, lane_read_data, neighbor_out, sorter_out} === 1'bx)
                failures = failures + 1;
        end
        $display("%0d passed, %0d failed", failures == 0, failures != 0);
        if (failures != 0)
            $fatal(1, "unknown lane output after reset in %0d cycles", failures);
        $finish;
    end

endmodule
