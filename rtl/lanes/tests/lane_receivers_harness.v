// Out-of-context harness for all thirty receivers, fed from shift registers and folded into one pin.
`default_nettype none

module lane_receivers_harness (
    input  wire clock,
    input  wire reset_pin,
    input  wire serial,
    output reg  folded
);

    // The board's core reset leaves a synchronizer register, so the pin is registered here.
    reg reset;

    always @(posedge clock)
        reset <= reset_pin;

    // STIMULUS
    reg [63:0] noise;
    reg [29:0] pads;

    always @(posedge clock) begin
        noise <= reset ? 64'h1 : {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59] ^ serial};
        pads <= {pads[28:0], noise[63]};
    end

    // GRID AND COUNTER
    reg [1:0]  slot;
    reg [1:0]  grid_slot;
    reg [11:0] reference_crossing;

    wire [1:0] grid_slot_next = reset || grid_slot == 2'd2 ? 2'd0 : grid_slot + 2'd1;

    always @(posedge clock) begin
        slot <= reset || slot == 2'd2 ? 2'd0 : slot + 2'd1;
        grid_slot <= grid_slot_next;
        if (reset)
            reference_crossing <= 12'd0;
        else if (grid_slot == 2'd2)
            reference_crossing <= reference_crossing == 12'd3563 ? 12'd0 : reference_crossing + 12'd1;
    end

    // RECEIVERS
    wire [31:0]  lane_read_data;
    wire [239:0] early_pads;
    wire [239:0] search_pads;
    wire [29:0]  upper_border;
    wire [19:0]  lower_border;
    wire [9:0]   fast_command_word;
    wire [29:0]  lane_locked;
    wire [29:0]  lane_active;
    wire [6:0]   flags;

    lane_receivers receivers (
        .core_clock(clock),
        .core_reset(reset),
        .eclk_left(clock),
        .eclk_right(clock),
        .sclk_right(clock),
        .right_reset(reset),
        .frontend_lane(pads[23:0]),
        .neighbor_lane(pads[28:24]),
        .fast_command_lane(pads[29]),
        .slot(slot),
        .grid_slot(grid_slot),
        .grid_slot_next(grid_slot_next),
        .slot_right(slot),
        .reference_crossing(reference_crossing),
        .counter_set(noise[0]),
        .resync(noise[1] & noise[2] & noise[3]),
        .orbit_length(12'd3564),
        .lane_mask({noise[4], 29'd0}),
        .read_slot(noise[63:4]),
        .relock({noise[5] & noise[6] & noise[7] & noise[8], 29'd0}),
        .eye_dwell(16'd64),
        .neighbor_read_delay(noise[11:9]),
        .lane_error_limit(noise[35:24]),
        .run(noise[36]),
        .counter_clear(noise[12] & noise[13]),
        .lane_select(noise[18:14]),
        .lane_register(noise[21:19]),
        .lane_read_data(lane_read_data),
        .early_pads(early_pads),
        .early_bc0(flags[0]),
        .search_pads(search_pads),
        .upper_border(upper_border),
        .lower_border(lower_border),
        .search_bc0(flags[1]),
        .fast_command_word(fast_command_word),
        .fast_command_valid(flags[2]),
        .fast_command_bc0_marker(flags[3]),
        .fast_command_failed(flags[5]),
        .fast_command_past_limit(flags[6]),
        .lane_locked(lane_locked),
        .lane_active(lane_active)
    );

    assign flags[4] = 1'b0;

    // OUTPUT FOLD
    // Every output bit is registered before the fold, so the fold itself is not a lane path.
    reg [31:0]  read_held;
    reg [239:0] early_held;
    reg [239:0] search_held;
    reg [49:0]  border_held;
    reg [76:0]  status_held;
    reg [31:0]  spread;
    reg [31:0]  partial;

    always @(*) begin : spread_bits
        integer j;
        spread = read_held;
        for (j = 0; j < 240; j = j + 1)
            spread[j % 32] = spread[j % 32] ^ early_held[j] ^ search_held[j];
        for (j = 0; j < 50; j = j + 1)
            spread[j % 32] = spread[j % 32] ^ border_held[j];
        for (j = 0; j < 77; j = j + 1)
            spread[j % 32] = spread[j % 32] ^ status_held[j];
    end

    always @(posedge clock) begin
        read_held <= lane_read_data;
        early_held <= early_pads;
        search_held <= search_pads;
        border_held <= {upper_border, lower_border};
        status_held <= {fast_command_word, lane_locked, lane_active, flags};
        partial <= spread;
        folded <= ^partial;
    end

endmodule

`default_nettype wire
