// Out-of-context harness that feeds one lane receiver from a shift register and folds its outputs into one pin.
`default_nettype none

module lane_receiver_harness (
    input  wire clock,
    input  wire reset,
    output reg  folded
);

    // STIMULUS
    reg [63:0] noise;
    reg [1:0]  slot;

    always @(posedge clock) begin
        noise <= reset ? 64'h1 : {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
        slot <= reset || slot == 2'd2 ? 2'd0 : slot + 2'd1;
    end

    // LANE
    wire [9:0]  early_word;
    wire [9:0]  search_word;
    wire [9:0]  captured_payload;
    wire [31:0] status;
    wire [15:0] flags;

    lane_receiver receiver (
        .clock(clock),
        .reset(reset),
        .group(noise[3:0]),
        .delay_loadn(flags[0]),
        .delay_move(flags[1]),
        .delay_direction(flags[2]),
        .slot_ahead(slot),
        .grid_ahead(noise[5:4]),
        .pointer_ahead(noise[10:7]),
        .pointer_early(noise[9:6]),
        .search_ahead(noise[14:11]),
        .search_delay(noise[15:13]),
        .reference_lag($signed(noise[27:23])),
        .reference_near(noise[28]),
        .reference_valid(noise[29]),
        .resync(noise[30] & noise[31] & noise[32]),
        .orbit_last(noise[44:33]),
        .dwell_tick(noise[45] & noise[46]),
        .read_slot(noise[48:47]),
        .relock(noise[49] & noise[50] & noise[51] & noise[52]),
        .mask(noise[53]),
        .error_limit(noise[21:10]),
        .run(noise[40]),
        .tap_judged(flags[7]),
        .tap_judged_good(flags[8]),
        .tap_judged_first(flags[9]),
        .tap_judged_last(flags[10]),
        .sweep_done(noise[54] & noise[55]),
        .sweep_found(noise[56]),
        .sweep_center(noise[63:57]),
        .early_word(early_word),
        .search_word(search_word),
        .captured_payload(captured_payload),
        .captured_marker(flags[3]),
        .captured_failed(flags[11]),
        .locked(flags[4]),
        .active(flags[5]),
        .status(status),
        .frame_event(flags[6]),
        .parity_count(),
        .lock_loss_count(flags[12]),
        .margin_event(),
        .word_error_event(flags[13]),
        .trip_event(flags[14]),
        .limit_passed_running(flags[15])
    );

    // OUTPUT FOLD
    always @(posedge clock)
        folded <= ^{early_word, search_word, captured_payload, status, flags};

endmodule

`default_nettype wire
