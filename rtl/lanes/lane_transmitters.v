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

    localparam LANES = 9;

    // LINK WORDS
    reg         frame;
    reg  [107:0] outgoing;
    wire [89:0]  payload = {sorter_payload, neighbor_payload};

    always @(posedge core_clock) begin : load
        integer k;
        if (core_reset) begin
            frame <= 1'b0;
            outgoing <= 108'd0;
        end else if (slot == load_slot) begin
            frame <= !frame;
            for (k = 0; k < LANES; k = k + 1)
                outgoing[12 * k +: 12] <= {(^{frame, payload[10 * k +: 10]}) ^ !(k < 5 ? neighbor_bc0 : sorter_bc0),
                                           frame, payload[10 * k +: 10]};
        end
    end

    // TWELVE TO FOUR
    // The group sent in each core slot counts from the slot after the load, so bit 0 leaves first.
    reg  [1:0]  group_index;
    reg  [35:0] core_group;

    always @(*) begin : select
        integer k;
        if (slot == load_slot)
            group_index = 2'd2;
        else if (slot == (load_slot == 2'd2 ? 2'd0 : load_slot + 2'd1))
            group_index = 2'd0;
        else
            group_index = 2'd1;
        for (k = 0; k < LANES; k = k + 1)
            core_group[4 * k +: 4] = outgoing[12 * k + 4 * group_index +: 4];
    end

    // CORE TO RIGHT SIDE
    wire [35:0] right_group;

    side_buffer #(
        .WIDTH(36)
    ) transmit_side_buffer (
        .write_clock(core_clock),
        .write_slot(slot),
        .write_data(core_group),
        .read_clock(sclk_right),
        .read_slot(slot_right),
        .read_data(right_group)
    );

    // OUTPUT GEARBOXES
    wire [8:0] serial;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : output_pads
            ODDRX2F gearbox (
                .SCLK(sclk_right),
                .ECLK(eclk_right),
                .RST(right_reset),
                .D0(right_group[4 * k]),
                .D1(right_group[4 * k + 1]),
                .D2(right_group[4 * k + 2]),
                .D3(right_group[4 * k + 3]),
                .Q(serial[k])
            );
        end
    endgenerate

    assign neighbor_out = serial[4:0];
    assign sorter_out = serial[8:5];

endmodule

`default_nettype wire
