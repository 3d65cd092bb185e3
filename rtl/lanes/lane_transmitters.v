// Nine link transmitters on the right edge, loaded straight from the trigger path's payload registers.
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

    // LATER GROUPS
    // Bits 4 to 11 of each word are held from the load. Bits 0 to 3 go to the gearbox from the payload itself.
    // Bits 8 to 11 move once more one slot later, so every group is held 8 UI after the gearbox takes it.
    reg         neighbor_frame;
    reg         sorter_frame;
    reg  [71:0] later;
    reg  [35:0] last;

    function automatic [1:0] slot_after(input [1:0] value);
        slot_after = value == 2'd2 ? 2'd0 : value + 2'd1;
    endfunction

    always @(posedge core_clock) begin : load
        integer k;
        if (core_reset) begin
            neighbor_frame <= 1'b0;
            sorter_frame <= 1'b0;
            later <= 72'd0;
        end else begin
            if (slot == neighbor_load_slot)
                neighbor_frame <= !neighbor_frame;
            if (slot == sorter_load_slot)
                sorter_frame <= !sorter_frame;
            for (k = 0; k < LANES; k = k + 1)
                if (k < NEIGHBOR_LANES ? slot == neighbor_load_slot : slot == sorter_load_slot)
                    later[8 * k +: 8] <= k < NEIGHBOR_LANES
                        ? {(^{neighbor_frame, payload[10 * k +: 10]}) ^ !neighbor_bc0, neighbor_frame, payload[10 * k + 4 +: 6]}
                        : {(^{sorter_frame, payload[10 * k +: 10]}) ^ !sorter_bc0, sorter_frame, payload[10 * k + 4 +: 6]};
        end
    end

    always @(posedge core_clock) begin : move
        integer k;
        if (core_reset)
            last <= 36'd0;
        else
            for (k = 0; k < LANES; k = k + 1)
                if (slot == slot_after(k < NEIGHBOR_LANES ? neighbor_load_slot : sorter_load_slot))
                    last[4 * k +: 4] <= later[8 * k + 4 +: 4];
    end

    // RIGHT SIDE GROUP SELECT
    // The gearbox takes group 0 at the right edge that ends the load slot, 4 UI plus the right-grid phase
    // after the payload register changed, and groups 1 and 2 at the next two edges from the held bits.
    // Both grids share the 40 MHz phase reference, so right slot s follows core slot s by that phase.
    reg [1:0] neighbor_right_load;
    reg [1:0] sorter_right_load;
    reg [1:0] neighbor_group;
    reg [1:0] sorter_group;

    wire [1:0] slot_right_next = slot_right == 2'd2 ? 2'd0 : slot_right + 2'd1;

    function automatic [1:0] distance(input [1:0] from, input [1:0] to);
        distance = to >= from ? to - from : to + 2'd3 - from;
    endfunction

    always @(posedge sclk_right) begin
        neighbor_right_load <= neighbor_load_slot;
        sorter_right_load <= sorter_load_slot;
        neighbor_group <= distance(neighbor_right_load, slot_right_next);
        sorter_group <= distance(sorter_right_load, slot_right_next);
    end

    // OUTPUT GEARBOXES
    wire [8:0] serial;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : output_pads
            wire [1:0] word_group = k < NEIGHBOR_LANES ? neighbor_group : sorter_group;
            wire [3:0] bits = word_group == 2'd0 ? payload[10 * k +: 4]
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
