// Nine link transmitters on the right edge, fed from the core through slot-indexed buffers.
`default_nettype none

module lane_transmitters (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire [1:0]   slot,
    input  wire [1:0]   load_slot,
    input  wire         eclk_right,
    input  wire         sclk_right,
    input  wire         right_reset,
    input  wire [1:0]   slot_right,
    input  wire [49:0]  neighbor_payload,
    input  wire         neighbor_bc0,
    input  wire [39:0]  sorter_payload,
    input  wire         sorter_bc0,
    output wire [4:0]   neighbor_out,
    output wire [3:0]   sorter_out
);

    assign neighbor_out = 5'd0;
    assign sorter_out = 4'd0;

endmodule

`default_nettype wire
