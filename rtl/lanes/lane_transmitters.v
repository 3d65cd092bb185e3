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
    // after the write. The payload holds the word for three cycles from the load slot.
    reg         neighbor_frame;
    reg         sorter_frame;
    wire [35:0] first;
    wire [71:0] later;
    wire [35:0] last;

    always @(posedge core_clock) begin
        if (core_reset) begin
            neighbor_frame <= 1'b0;
            sorter_frame <= 1'b0;
        end else begin
            if (slot == slot_after(neighbor_load_slot))
                neighbor_frame <= !neighbor_frame;
            if (slot == slot_after(sorter_load_slot))
                sorter_frame <= !sorter_frame;
        end
    end

    // The pad rows follow the pin table. A moved output pin needs its row here.
    function automatic integer pad_row(input integer lane);
        case (lane)
            0: pad_row = 14;
            1: pad_row = 17;
            2: pad_row = 20;
            3: pad_row = 35;
            4: pad_row = 38;
            5: pad_row = 53;
            6: pad_row = 56;
            7: pad_row = 71;
            default: pad_row = 74;
        endcase
    endfunction

    genvar lane;
    genvar position;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : held_groups
            wire [1:0] load = lane < NEIGHBOR_LANES ? neighbor_load_slot : sorter_load_slot;
            wire       frame = lane < NEIGHBOR_LANES ? neighbor_frame : sorter_frame;
            wire       bc0 = lane < NEIGHBOR_LANES ? neighbor_bc0 : sorter_bc0;
            wire [9:0] word = payload[10 * lane +: 10];
            wire [7:0] upper = {(^{frame, word}) ^ !bc0, frame, word[9:4]};
            wire [15:0] data = {later[8 * lane + 4 +: 4], upper, word[3:0]};
            wire [15:0] held;

            wire first_enable = slot == load;
            wire later_enable = slot == slot_after(load);
            wire last_enable = slot == slot_after(slot_after(load));

            for (position = 0; position < 16; position = position + 1) begin : bits
                pad_register #(
                    .ROW(pad_row(lane)),
                    .BIT(position)
                ) hold (
                    .clock(core_clock),
                    .reset(core_reset),
                    .enable(position < 4 ? first_enable : position < 12 ? later_enable : last_enable),
                    .data(data[position]),
                    .held(held[position])
                );
            end

            assign first[4 * lane +: 4] = held[3:0];
            assign later[8 * lane +: 8] = held[11:4];
            assign last[4 * lane +: 4] = held[15:12];
        end
    endgenerate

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
