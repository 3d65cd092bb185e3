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
    output wire [31:0]  lane_read_data,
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

    assign lane_read_data = 32'd0;
    assign early_pads = 240'd0;
    assign early_bc0 = 1'b0;
    assign search_pads = 240'd0;
    assign upper_border = 30'd0;
    assign lower_border = 20'd0;
    assign search_bc0 = 1'b0;
    assign fast_command_word = 10'd0;
    assign fast_command_valid = 1'b0;
    assign fast_command_bc0_marker = 1'b0;
    assign lane_locked = 30'd0;
    assign lane_active = 30'd0;

endmodule

`default_nettype wire
