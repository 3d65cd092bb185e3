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
    input  wire         crossing_start,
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
    output wire [29:0]  lane_locked,
    output wire [29:0]  lane_active
);

    localparam LANES = 30;
    localparam FAST_COMMAND = 29;

    // PADS TO LANE NUMBERS
    wire [29:0] pad = {fast_command_lane, neighbor_lane, frontend_lane};
    wire [29:0] delayed;
    wire [29:0] delay_loadn;
    wire [29:0] delay_move;
    wire [29:0] delay_direction;
    wire [119:0] group;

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
                .LOADN(delay_loadn[k]),
                .MOVE(delay_move[k]),
                .DIRECTION(delay_direction[k]),
                .Z(delayed[k]),
                .CFLAG()
            );

            // Right groups cross to the core in a slot-indexed buffer, left groups take two registers,
            // so that every group reaches the lane logic exactly one crossing after its samples.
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
                reg  [3:0] held;

                IDDRX2F gearbox (
                    .D(delayed[k]),
                    .SCLK(core_clock),
                    .ECLK(eclk_left),
                    .RST(core_reset),
                    .ALIGNWD(1'b0),
                    .Q0(samples[0]),
                    .Q1(samples[1]),
                    .Q2(samples[2]),
                    .Q3(samples[3])
                );

                always @(posedge core_clock) begin
                    stage <= samples;
                    held <= stage;
                end

                assign group[4 * k +: 4] = held;
            end
        end
    endgenerate

    // SHARED GRID STATE
    reg  [2:0]  write_pointer;
    reg  [11:0] reference_held;
    reg         reference_valid_held;
    wire [11:0] reference_now = crossing_start ? reference_crossing : reference_held;
    wire        reference_valid = crossing_start ? counter_set : reference_valid_held;

    always @(posedge core_clock) begin
        if (core_reset) begin
            reference_held <= 12'd0;
            reference_valid_held <= 1'b0;
            write_pointer <= 3'd0;
        end else begin
            if (crossing_start) begin
                reference_held <= reference_crossing;
                reference_valid_held <= counter_set;
            end
            if (slot == 2'd2)
                write_pointer <= write_pointer + 3'd1;
        end
    end

    // EYE SCAN DWELL
    // One tick every EYE_DWELL crossings paces every lane's scan. Dwells below three crossings are stretched to three.
    reg  [15:0] dwell_count;
    reg         dwell_tick;
    wire [15:0] dwell_last = eye_dwell < 16'd3 ? 16'd2 : eye_dwell - 16'd1;

    always @(posedge core_clock) begin
        dwell_tick <= 1'b0;
        if (core_reset) begin
            dwell_count <= 16'd0;
        end else if (crossing_start) begin
            if (dwell_count >= dwell_last) begin
                dwell_count <= 16'd0;
                dwell_tick <= 1'b1;
            end else begin
                dwell_count <= dwell_count + 16'd1;
            end
        end
    end

    // Tap bases, the search tap's lag range and the orbit's last count are the same for every lane.
    wire [11:0] orbit_last = orbit_length - 12'd1;
    wire [2:0] early_base = write_pointer - 3'd1;
    wire [2:0] search_base = write_pointer - neighbor_read_delay;
    wire signed [4:0] search_lowest = $signed({2'b00, neighbor_read_delay}) - 5'sd7;
    wire signed [4:0] search_highest = $signed({2'b00, neighbor_read_delay}) - 5'sd1;

    // The lag of a BC0 word is the reference crossing read as a small signed number around the orbit wrap.
    wire [12:0] to_orbit_end = {1'b0, orbit_length} - {1'b0, reference_now};
    wire        near_start = reference_now < 12'd16;
    wire        near_end = to_orbit_end <= 13'd16 && to_orbit_end != 13'd0;
    wire signed [4:0] reference_lag = near_start ? reference_now[4:0] : 5'd0 - to_orbit_end[4:0];
    wire        reference_near = near_start || near_end;

    // LANES
    wire [299:0] early_word;
    wire [299:0] search_word;
    wire [299:0] captured_payload;
    wire [29:0]  captured_marker;
    wire [959:0] status;
    wire [29:0]  frame_event;
    wire [29:0]  parity_event;
    wire [29:0]  lock_loss_event;
    wire [29:0]  margin_event;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : lanes
            lane_receiver #(
                .EARLY_TAP(k < 24 ? 1 : 0),
                .SEARCH_TAP(k < FAST_COMMAND ? 1 : 0)
            ) receiver (
                .clock(core_clock),
                .reset(core_reset),
                .group(group[4 * k +: 4]),
                .delay_loadn(delay_loadn[k]),
                .delay_move(delay_move[k]),
                .delay_direction(delay_direction[k]),
                .slot(slot),
                .write_pointer(write_pointer),
                .early_base(early_base),
                .search_base(search_base),
                .search_lowest(search_lowest),
                .search_highest(search_highest),
                .reference_lag(reference_lag),
                .reference_near(reference_near),
                .reference_valid(reference_valid),
                .resync(resync),
                .orbit_last(orbit_last),
                .dwell_tick(dwell_tick),
                .read_slot(read_slot[2 * k +: 2]),
                .relock(relock[k]),
                .mask(lane_mask[k]),
                .early_word(early_word[10 * k +: 10]),
                .search_word(search_word[10 * k +: 10]),
                .captured_payload(captured_payload[10 * k +: 10]),
                .captured_marker(captured_marker[k]),
                .locked(lane_locked[k]),
                .active(lane_active[k]),
                .status(status[32 * k +: 32]),
                .frame_event(frame_event[k]),
                .parity_count(parity_event[k]),
                .lock_loss_event(lock_loss_event[k]),
                .margin_event(margin_event[k])
            );
        end
    endgenerate

    // TAP OUTPUTS
    assign early_pads = early_word[239:0];
    assign search_pads = search_word[239:0];
    assign upper_border = search_word[269:240];
    assign lower_border = search_word[289:270];
    assign early_bc0 = reference_valid && reference_now == 12'd1;
    assign search_bc0 = reference_valid && reference_now == {9'd0, neighbor_read_delay};

    // FAST COMMAND WORD
    assign fast_command_word = captured_payload[10 * FAST_COMMAND +: 10];
    assign fast_command_bc0_marker = captured_marker[FAST_COMMAND];
    assign fast_command_valid = lane_active[FAST_COMMAND];

    // ERROR COUNTERS
    reg  [4:0]  selected_lane;
    reg  [2:0]  selected_register;
    wire [15:0] frame_errors;
    wire [15:0] parity_errors;
    wire [15:0] lock_losses;
    wire [15:0] margin_errors;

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
        .read_lane(selected_lane),
        .frame_errors(frame_errors),
        .parity_errors(parity_errors),
        .lock_losses(lock_losses),
        .margin_errors(margin_errors)
    );

    // LANE REGISTERS
    // Data follows the lane and register numbers two cycles later, because the selection is registered on both sides.
    always @(posedge core_clock) begin
        selected_lane <= core_reset ? 5'd31 : lane_select;
        selected_register <= core_reset ? 3'd0 : lane_register;
        lane_read_data <= 32'd0;
        if (selected_lane < LANES)
            case (selected_register)
                3'd1: lane_read_data <= status[32 * selected_lane +: 32];
                3'd2: lane_read_data <= {16'd0, frame_errors};
                3'd3: lane_read_data <= {16'd0, parity_errors};
                3'd4: lane_read_data <= {16'd0, lock_losses};
                3'd5: lane_read_data <= {16'd0, margin_errors};
                default: lane_read_data <= 32'd0;
            endcase
    end

endmodule

`default_nettype wire
