// Nine link transmitters on the right edge, fed from held group registers next to the gearboxes.
`default_nettype none

module lane_transmitters (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire [1:0]   slot,
    input  wire [1:0]   neighbor_load_slot,
    input  wire [1:0]   sorter_load_slot,
    input  wire         quiet,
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
    localparam NEIGHBOR_LANES = 5;

    function automatic [1:0] slot_before(input [1:0] value);
        slot_before = value == 2'd0 ? 2'd2 : value - 2'd1;
    endfunction

    // QUIET WORDS
    // The payload is zeroed for a whole word, so the flag is taken in the cycle before each load.
    reg neighbor_quiet;
    reg sorter_quiet;

    always @(posedge core_clock) begin
        if (core_reset) begin
            neighbor_quiet <= 1'b1;
            sorter_quiet <= 1'b1;
        end else begin
            if (slot == slot_before(neighbor_load_slot))
                neighbor_quiet <= quiet;
            if (slot == slot_before(sorter_load_slot))
                sorter_quiet <= quiet;
        end
    end

    wire [89:0] payload = {sorter_payload & {40{!sorter_quiet}}, neighbor_payload & {50{!neighbor_quiet}}};

    function automatic [1:0] slot_after(input [1:0] value);
        slot_after = value == 2'd2 ? 2'd0 : value + 2'd1;
    endfunction

    // HELD GROUPS
    // Each group is written one slot after the one before and held for a whole crossing, so
    // the gearbox reads every group from a register next to it, 4 UI plus the right-grid phase
    // after the write. The whole word and its BC0 flag are taken in the load slot, because a
    // border lane's gate can change the early tap in the next cycle, and bits 4 to 9 wait in
    // upper until the parity is formed from the held bits.
    reg         neighbor_frame;
    reg         sorter_frame;
    reg         neighbor_marker;
    reg         sorter_marker;
    reg  [35:0] first;
    reg  [53:0] upper;
    reg  [71:0] later;
    reg  [35:0] last;

    always @(posedge core_clock) begin : hold
        integer k;
        if (core_reset) begin
            neighbor_frame <= 1'b0;
            sorter_frame <= 1'b0;
            neighbor_marker <= 1'b0;
            sorter_marker <= 1'b0;
            first <= 36'd0;
            upper <= 54'd0;
            later <= 72'd0;
            last <= 36'd0;
        end else begin
            if (slot == neighbor_load_slot)
                neighbor_marker <= neighbor_bc0;
            if (slot == sorter_load_slot)
                sorter_marker <= sorter_bc0;
            if (slot == slot_after(neighbor_load_slot))
                neighbor_frame <= !neighbor_frame;
            if (slot == slot_after(sorter_load_slot))
                sorter_frame <= !sorter_frame;
            for (k = 0; k < LANES; k = k + 1) begin
                if (slot == (k < NEIGHBOR_LANES ? neighbor_load_slot : sorter_load_slot)) begin
                    first[4 * k +: 4] <= payload[10 * k +: 4];
                    upper[6 * k +: 6] <= payload[10 * k + 4 +: 6];
                end
                if (slot == slot_after(k < NEIGHBOR_LANES ? neighbor_load_slot : sorter_load_slot))
                    later[8 * k +: 8] <= k < NEIGHBOR_LANES
                        ? {(^{neighbor_frame, upper[6 * k +: 6], first[4 * k +: 4]}) ^ !neighbor_marker, neighbor_frame, upper[6 * k +: 6]}
                        : {(^{sorter_frame, upper[6 * k +: 6], first[4 * k +: 4]}) ^ !sorter_marker, sorter_frame, upper[6 * k +: 6]};
                if (slot == slot_after(slot_after(k < NEIGHBOR_LANES ? neighbor_load_slot : sorter_load_slot)))
                    last[4 * k +: 4] <= later[8 * k + 4 +: 4];
            end
        end
    end

    // RIGHT SIDE GROUP SELECT
    // The gearbox takes group 0 at the right edge that ends the slot after the load slot, and
    // groups 1 and 2 at the next two edges. Both grids share the 40 MHz phase reference, so
    // right slot s follows core slot s by that phase.
    reg [1:0] neighbor_right_load;
    reg [1:0] sorter_right_load;
    reg [1:0] neighbor_group;
    reg [1:0] sorter_group;

    wire [1:0] slot_right_next = slot_after(slot_right);

    function automatic [1:0] distance(input [1:0] from, input [1:0] to);
        distance = to >= from ? to - from : to + 2'd3 - from;
    endfunction

    always @(posedge sclk_right) begin
        neighbor_right_load <= slot_after(neighbor_load_slot);
        sorter_right_load <= slot_after(sorter_load_slot);
        neighbor_group <= distance(neighbor_right_load, slot_right_next);
        sorter_group <= distance(sorter_right_load, slot_right_next);
    end

    // OUTPUT GEARBOXES
    wire [8:0] serial;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : output_pads
            wire [1:0] word_group = k < NEIGHBOR_LANES ? neighbor_group : sorter_group;
            wire [3:0] bits = word_group == 2'd0 ? first[4 * k +: 4]
                            : word_group == 2'd1 ? later[8 * k +: 4] : last[4 * k +: 4];

            ODDRX2F gearbox (
                .SCLK(sclk_right),
                .ECLK(eclk_right),
                .RST(right_reset),
                .D0(bits[0]),
                .D1(bits[1]),
                .D2(bits[2]),
                .D3(bits[3]),
                .Q(serial[k])
            );
        end
    endgenerate

    assign neighbor_out = serial[4:0];
    assign sorter_out = serial[8:5];

endmodule

`default_nettype wire
