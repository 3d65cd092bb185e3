// Thirty link receivers with eye centering, word lock, deskew and lane registers.
`default_nettype none

module lane_receivers (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         eclk_left,
    input  wire         eclk_right,
    input  wire         sclk_right,
    input  wire         right_reset,
    input  wire [23:0]  frontend_lane,
    input  wire [4:0]   neighbor_lane,
    input  wire         fast_command_lane,
    input  wire [1:0]   slot,
    input  wire [1:0]   grid_slot,
    input  wire [1:0]   grid_slot_next,
    input  wire [1:0]   slot_right,
    input  wire [11:0]  reference_crossing,
    input  wire         counter_set,
    input  wire         resync,
    input  wire [11:0]  orbit_length,
    input  wire [29:0]  lane_mask,
    input  wire [59:0]  read_slot,
    input  wire [29:0]  relock,
    input  wire [15:0]  eye_dwell,
    input  wire [2:0]   neighbor_read_delay,
    input  wire [11:0]  lane_error_limit,
    input  wire         run,
    input  wire         counter_clear,
    input  wire [4:0]   lane_select,
    input  wire [2:0]   lane_register,
    output reg  [31:0]  lane_read_data,
    output wire [239:0] early_pads,
    output wire         early_bc0,
    output wire [239:0] search_pads,
    output wire [29:0]  upper_border,
    output wire [19:0]  lower_border,
    output wire         search_bc0,
    output wire [9:0]   fast_command_word,
    output wire         fast_command_valid,
    output wire         fast_command_bc0_marker,
    output wire         fast_command_failed,
    output wire         fast_command_past_limit,
    output wire [29:0]  lane_locked,
    output wire [29:0]  lane_active
);

    localparam LANES = 30;
    localparam FAST_COMMAND = 29;

    // PADS TO LANE NUMBERS
    wire [29:0] pad = {fast_command_lane, neighbor_lane, frontend_lane};
    wire [29:0] delayed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] delay_loadn;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [29:0] delay_move;
    wire [29:0] delay_direction;
    wire [119:0] group;

    // RIGHT DELAY LOAD
    // Every lane holds LOADN low only in reset, so synthesis merges the lanes' registers into one on the
    // left. The right delay lines take the same level from the right reset on their own clock instead.
    reg right_loadn;

    always @(posedge sclk_right)
        right_loadn <= !right_reset;

    wire [29:0] pad_loadn = {delay_loadn[29], {5{right_loadn}}, delay_loadn[23:0]};

    // GEARBOX RESET
    // The core reset leaves its synchronizer near the middle of the die, and its route to the gearboxes
    // on the left edge took a whole core cycle. Two kept stages carry it there, so the left gearboxes
    // leave reset two cycles after the lane logic, which the alignment search absorbs.
    wire gearbox_reset_near;
    wire gearbox_reset;

    local_copy reset_stage_1 (
        .clock  (core_clock),
        .shared (core_reset),
        .copy   (gearbox_reset_near)
    );

    local_copy reset_stage_2 (
        .clock  (core_clock),
        .shared (gearbox_reset_near),
        .copy   (gearbox_reset)
    );

    // INPUT DELAY AND GEARBOX
    // ALIGNWD stays low because word alignment is done in the fabric over all twelve positions.
    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : input_pads
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(pad[k]),
                .LOADN(pad_loadn[k]),
                .MOVE(delay_move[k]),
                .DIRECTION(delay_direction[k]),
                .Z(delayed[k]),
                .CFLAG()
            );

            // Right groups cross to the core in a slot-indexed buffer and reach the lane logic 12 UI after their
            // samples. Left groups take one register and arrive after 8 UI, which saves a cycle of latency.
            if (k >= 24 && k <= 28) begin : right
                wire [3:0] samples;

                IDDRX2F gearbox (
                    .D(delayed[k]),
                    .SCLK(sclk_right),
                    .ECLK(eclk_right),
                    .RST(right_reset),
                    .ALIGNWD(1'b0),
                    .Q0(samples[0]),
                    .Q1(samples[1]),
                    .Q2(samples[2]),
                    .Q3(samples[3])
                );

                side_buffer #(
                    .WIDTH(4)
                ) neighbor_side_buffer (
                    .write_clock(sclk_right),
                    .write_slot(slot_right),
                    .write_data(samples),
                    .read_clock(core_clock),
                    .read_slot(slot),
                    .read_data(group[4 * k +: 4])
                );
            end else begin : left
                wire [3:0] samples;
                reg  [3:0] stage;

                IDDRX2F gearbox (
                    .D(delayed[k]),
                    .SCLK(core_clock),
                    .ECLK(eclk_left),
                    .RST(gearbox_reset),
                    .ALIGNWD(1'b0),
                    .Q0(samples[0]),
                    .Q1(samples[1]),
                    .Q2(samples[2]),
                    .Q3(samples[3])
                );

                always @(posedge core_clock)
                    stage <= samples;

                assign group[4 * k +: 4] = stage;
            end
        end
    endgenerate

    // SHARED GRID STATE
    // Each shared register holds the value for the next cycle and every lane keeps its own copy, so no
    // path from the grid or the counter crosses the chip through logic.
    reg  [1:0]  slot_ahead;
    reg  [1:0]  grid_ahead;
    reg  [3:0]  pointer_ahead;
    reg  [3:0]  pointer_early;
    reg  [3:0]  search_ahead;

    always @(posedge core_clock) begin
        if (core_reset) begin
            slot_ahead <= 2'd0;
            grid_ahead <= 2'd0;
            pointer_ahead <= 4'd0;
            search_ahead <= 4'd0;
        end else begin
            slot_ahead <= slot == 2'd0 ? 2'd2 : slot - 2'd1;
            grid_ahead <= grid_slot == 2'd0 ? 2'd2 : grid_slot - 2'd1;
            pointer_ahead <= pointer_early;
            if (grid_slot == 2'd2)
                search_ahead <= pointer_ahead - {1'b0, neighbor_read_delay};
        end
    end

    // The early pointer counts one cycle ahead of pointer_ahead, which copies it. It steps on the grid's
    // next slot from the timing unit, which keeps it exact when the host moves the fast-command read slot
    // and the grid jumps.
    always @(posedge core_clock)
        pointer_early <= (core_reset ? 4'd0 : pointer_early) + {3'd0, grid_slot_next == 2'd1};

    // The lag of a BC0 word is the reference crossing read as a small signed number around the orbit wrap.
    reg  signed [4:0] reference_lag;
    reg         reference_near;
    reg         reference_valid;
    wire [12:0] to_orbit_end = {1'b0, orbit_length} - {1'b0, reference_crossing};
    wire        near_start = reference_crossing < 12'd16;
    wire        near_end = to_orbit_end <= 13'd16 && to_orbit_end != 13'd0;

    always @(posedge core_clock) begin
        reference_lag <= near_start ? $signed(reference_crossing[4:0]) : $signed(5'd0 - to_orbit_end[4:0]);
        reference_near <= near_start || near_end;
        reference_valid <= !core_reset && counter_set;
    end

    // Search range, orbit end and error limit are the same for every lane.
    reg  [2:0]  search_delay;
    reg  [11:0] orbit_last;
    reg  [11:0] error_limit;
    reg         resync_held;

    always @(posedge core_clock) begin
        search_delay <= neighbor_read_delay;
        orbit_last <= orbit_length - 12'd1;
        error_limit <= lane_error_limit;
        resync_held <= !core_reset && resync;
    end

    // BC0 FLAGS
    // The early tap follows the grid crossing. The search crossing starts at grid slot 1 and keeps the
    // reference of that slot. A resync clears counter_set while the counter runs on, so the markers follow
    // the counter from its first set after the core reset, and a resync shortly after a BC0 keeps that
    // crossing's marker on its way through the search.
    reg counter_known;
    reg search_bc0_held;

    wire counter_running = counter_set || counter_known;

    always @(posedge core_clock)
        if (core_reset) begin
            counter_known <= 1'b0;
            search_bc0_held <= 1'b0;
        end else begin
            counter_known <= counter_running;
            if (grid_slot == 2'd0)
                search_bc0_held <= counter_running && reference_crossing == {9'd0, neighbor_read_delay};
        end

    assign early_bc0 = counter_running && reference_crossing == 12'd0;
    assign search_bc0 = search_bc0_held;

    // EYE SCAN DWELL
    // One tick every EYE_DWELL crossings paces every lane's scan. Dwells below three crossings are stretched to three.
    reg  [15:0] dwell_count;
    reg         dwell_tick;
    wire [15:0] dwell_last = eye_dwell < 16'd3 ? 16'd2 : eye_dwell - 16'd1;

    always @(posedge core_clock) begin
        dwell_tick <= 1'b0;
        if (core_reset) begin
            dwell_count <= 16'd0;
        end else if (slot == 2'd0) begin
            if (dwell_count >= dwell_last) begin
                dwell_count <= 16'd0;
                dwell_tick <= 1'b1;
            end else begin
                dwell_count <= dwell_count + 16'd1;
            end
        end
    end

    // LANES
    // Lanes without an early or search tap drive zeros that no output takes.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [299:0] early_word;
    wire [299:0] search_word;
    wire [299:0] captured_payload;
    wire [29:0]  captured_failed;
    wire [29:0]  limit_passed_running;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [29:0]  captured_marker;
    wire [959:0] status;
    wire [29:0]  frame_event;
    wire [29:0]  parity_event;
    wire [29:0]  lock_loss_event;
    wire [29:0]  margin_event;
    wire [29:0]  word_error_event;
    wire [29:0]  trip_event;
    wire [29:0]  tap_judged;
    wire [29:0]  tap_judged_good;
    wire [29:0]  tap_judged_first;
    wire [29:0]  tap_judged_last;
    wire [29:0]  sweep_done;
    wire [13:0]  sweep_left_center;
    wire [1:0]   sweep_left_found;
    wire [13:0]  sweep_right_center;
    wire [1:0]   sweep_right_found;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : lanes
            // Bank of the lane in its side's sweep tracker
            localparam integer RIGHT = k >= 24 && k < FAST_COMMAND ? 1 : 0;
            localparam integer BANK = RIGHT != 0 ? (k - 24) % 2 : k == FAST_COMMAND ? 0 : k % 2;

            lane_receiver #(
                .EARLY_TAP(k < 24 ? 1 : 0),
                .SEARCH_TAP(k < FAST_COMMAND ? 1 : 0),
                .RIGHT_SIDE(RIGHT),
                .FAST_COMMAND(k == FAST_COMMAND ? 1 : 0)
            ) receiver (
                .clock(core_clock),
                .reset(core_reset),
                .group(group[4 * k +: 4]),
                .delay_loadn(delay_loadn[k]),
                .delay_move(delay_move[k]),
                .delay_direction(delay_direction[k]),
                .slot_ahead(slot_ahead),
                .grid_ahead(grid_ahead),
                .pointer_ahead(pointer_ahead),
                .pointer_early(pointer_early),
                .search_ahead(search_ahead),
                .search_delay(search_delay),
                .reference_lag(reference_lag),
                .reference_near(reference_near),
                .reference_valid(reference_valid),
                .resync(resync_held),
                .orbit_last(orbit_last),
                .dwell_tick(dwell_tick),
                .read_slot(read_slot[2 * k +: 2]),
                .relock(relock[k]),
                .mask(lane_mask[k]),
                .error_limit(error_limit),
                .run(run),
                .tap_judged(tap_judged[k]),
                .tap_judged_good(tap_judged_good[k]),
                .tap_judged_first(tap_judged_first[k]),
                .tap_judged_last(tap_judged_last[k]),
                .sweep_done(sweep_done[k]),
                .sweep_found(RIGHT != 0 ? sweep_right_found[BANK] : sweep_left_found[BANK]),
                .sweep_center(RIGHT != 0 ? sweep_right_center[7 * BANK +: 7] : sweep_left_center[7 * BANK +: 7]),
                .early_word(early_word[10 * k +: 10]),
                .search_word(search_word[10 * k +: 10]),
                .captured_payload(captured_payload[10 * k +: 10]),
                .captured_marker(captured_marker[k]),
                .captured_failed(captured_failed[k]),
                .locked(lane_locked[k]),
                .active(lane_active[k]),
                .status(status[32 * k +: 32]),
                .frame_event(frame_event[k]),
                .parity_count(parity_event[k]),
                .lock_loss_count(lock_loss_event[k]),
                .margin_event(margin_event[k]),
                .word_error_event(word_error_event[k]),
                .trip_event(trip_event[k]),
                .limit_passed_running(limit_passed_running[k])
            );
        end
    endgenerate

    // EYE SWEEP RUNS
    // One tracker per side, so no lane's sweep logic crosses the die. The left tracker serves lanes 0 to 23
    // as its lanes 0 to 23 and the fast-command lane as its lane 24, the right tracker lanes 24 to 28.
    sweep_tracker #(
        .LANES(25)
    ) sweep_left (
        .clock(core_clock),
        .reset(core_reset),
        .judged({tap_judged[FAST_COMMAND], tap_judged[23:0]}),
        .judged_good({tap_judged_good[FAST_COMMAND], tap_judged_good[23:0]}),
        .judged_first({tap_judged_first[FAST_COMMAND], tap_judged_first[23:0]}),
        .judged_last({tap_judged_last[FAST_COMMAND], tap_judged_last[23:0]}),
        .center(sweep_left_center),
        .found(sweep_left_found),
        .done({sweep_done[FAST_COMMAND], sweep_done[23:0]})
    );

    sweep_tracker #(
        .LANES(5)
    ) sweep_right (
        .clock(core_clock),
        .reset(core_reset),
        .judged(tap_judged[28:24]),
        .judged_good(tap_judged_good[28:24]),
        .judged_first(tap_judged_first[28:24]),
        .judged_last(tap_judged_last[28:24]),
        .center(sweep_right_center),
        .found(sweep_right_found),
        .done(sweep_done[28:24])
    );

    // TAP OUTPUTS
    assign early_pads = early_word[239:0];
    assign search_pads = search_word[239:0];
    assign upper_border = search_word[269:240];
    assign lower_border = search_word[289:270];

    // FAST COMMAND WORD
    assign fast_command_word = captured_payload[10 * FAST_COMMAND +: 10];
    assign fast_command_bc0_marker = captured_marker[FAST_COMMAND];
    assign fast_command_valid = lane_active[FAST_COMMAND];
    assign fast_command_failed = captured_failed[FAST_COMMAND];
    assign fast_command_past_limit = limit_passed_running[FAST_COMMAND];

    // ERROR COUNTERS
    reg  [4:0]  selected_lane;
    reg  [2:0]  selected_register;
    wire [15:0] frame_errors;
    wire [15:0] parity_errors;
    wire [15:0] lock_losses;
    wire [15:0] margin_errors;
    wire [15:0] word_errors;
    wire [15:0] limit_trips;
    wire        counters_cleared;

    lane_counters #(
        .LANES(LANES)
    ) counters (
        .clock(core_clock),
        .reset(core_reset),
        .clear(counter_clear),
        .frame_event(frame_event),
        .parity_event(parity_event),
        .lock_loss_event(lock_loss_event),
        .margin_event(margin_event),
        .word_event(word_error_event),
        .trip_event(trip_event),
        .read_lane(selected_lane),
        .frame_errors(frame_errors),
        .parity_errors(parity_errors),
        .lock_losses(lock_losses),
        .margin_errors(margin_errors),
        .word_errors(word_errors),
        .limit_trips(limit_trips),
        .read_cleared(counters_cleared)
    );

    // LANE REGISTERS
    // Data follows the lane and register numbers three cycles later. The status words are first reduced
    // to one per group of six neighboring lanes, so no read path crosses the chip through the whole
    // multiplexer.
    localparam GROUPS = 5;

    reg  [2:0]  selected_group;
    reg  [2:0]  selected_member;
    reg  [32 * GROUPS - 1:0] group_status;
    reg  [2:0]  group_index;
    reg  [2:0]  group_register;
    reg  [31:0] counter_value;
    reg         counter_cleared;
    reg         lane_valid;

    wire [4:0] member_offset = lane_select >= 5'd24 ? lane_select - 5'd24 : lane_select >= 5'd18 ? lane_select - 5'd18
                             : lane_select >= 5'd12 ? lane_select - 5'd12 : lane_select >= 5'd6 ? lane_select - 5'd6
                             : lane_select;
    wire [2:0] member = member_offset[4:3] == 2'd0 ? member_offset[2:0] : 3'd7;

    always @(posedge core_clock) begin : read_path
        integer g;

        // SELECTION
        selected_lane <= core_reset ? 5'd31 : lane_select;
        selected_register <= core_reset ? 3'd0 : lane_register;
        selected_group <= lane_select >= 5'd24 ? 3'd4 : lane_select >= 5'd18 ? 3'd3 : lane_select >= 5'd12 ? 3'd2
                        : lane_select >= 5'd6 ? 3'd1 : 3'd0;
        selected_member <= member;

        // GROUP STAGE
        for (g = 0; g < GROUPS; g = g + 1)
            group_status[32 * g +: 32] <= selected_member < 3'd6 ? status[32 * (6 * g + {29'd0, selected_member}) +: 32] : 32'd0;
        group_index <= selected_group;
        group_register <= selected_register;
        lane_valid <= selected_lane < LANES;
        counter_cleared <= counters_cleared;
        case (selected_register)
            3'd2: counter_value <= {16'd0, frame_errors};
            3'd3: counter_value <= {16'd0, parity_errors};
            3'd4: counter_value <= {16'd0, lock_losses};
            3'd5: counter_value <= {16'd0, margin_errors};
            default: counter_value <= {limit_trips, word_errors};
        endcase

        // OUTPUT STAGE
        lane_read_data <= 32'd0;
        if (lane_valid)
            case (group_register)
                3'd1: lane_read_data <= group_status[32 * group_index +: 32];
                3'd2, 3'd3, 3'd4, 3'd5, 3'd7: lane_read_data <= counter_cleared ? 32'd0 : counter_value;
                default: lane_read_data <= 32'd0;
            endcase
    end

endmodule

`default_nettype wire
