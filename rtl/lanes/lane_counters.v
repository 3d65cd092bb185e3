// Saturating error counters of all receive lanes, kept in distributed memory and updated one lane per cycle.
`default_nettype none

module lane_counters #(
    parameter LANES = 30
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             clear,
    input  wire [LANES-1:0] frame_event,
    input  wire [LANES-1:0] parity_event,
    input  wire [LANES-1:0] lock_loss_event,
    input  wire [LANES-1:0] margin_event,
    input  wire [LANES-1:0] word_event,
    input  wire [LANES-1:0] trip_event,
    input  wire [4:0]       read_lane,
    output wire [15:0]      frame_errors,
    output wire [15:0]      parity_errors,
    output wire [15:0]      lock_losses,
    output wire [15:0]      margin_errors,
    output wire [15:0]      word_errors,
    output wire [15:0]      limit_trips,
    output wire             read_cleared             // the counts of read_lane read as zero
);

    // SERVICE ORDER
    // Every group of six neighboring lanes decodes the served lane from a kept copy of its own, so the
    // service number does not fan out across the chip. The copies and the central count served follow the
    // service number one cycle late.
    localparam GROUPS = (LANES + 5) / 6;

    reg  [4:0] service;
    reg  [4:0] served;
    reg  [4:0] gathered;
    reg  [4:0] written;
    wire [5 * GROUPS - 1:0] service_copy;

    always @(posedge clock) begin
        if (reset || service == LANES - 1)
            service <= 5'd0;
        else
            service <= service + 5'd1;
        served <= service;
    end

    local_copy #(
        .WIDTH(5 * GROUPS)
    ) service_copies (
        .clock(clock),
        .shared({GROUPS{service}}),
        .copy(service_copy)
    );

    // CLEAR
    // Reset and clear are registered before they act, and the waiting counts of each group take them from a
    // kept copy, so no gate lies on their routes across the chip. The counters therefore clear one cycle
    // late. The waiting counts restart with the event of that cycle, so only events of the clear's own
    // cycle are dropped, as before.
    wire [GROUPS - 1:0] clear_copy;
    reg                 clear_held;

    local_copy #(
        .WIDTH(GROUPS)
    ) clear_copies (
        .clock(clock),
        .shared({GROUPS{reset || clear}}),
        .copy(clear_copy)
    );

    always @(posedge clock)
        clear_held <= reset || clear;

    // PENDING EVENTS
    // A lane is served every LANES cycles, ten crossings. Frame and parity errors and failing words come at
    // most once per crossing, so four bits never fill. Lock losses, margin errors and limit trips are orbits
    // apart and wait in one bit.
    reg  [4 * LANES - 1:0] pending_frame;
    reg  [4 * LANES - 1:0] pending_parity;
    reg  [4 * LANES - 1:0] pending_word;
    reg  [LANES-1:0]       pending_lock;
    reg  [LANES-1:0]       pending_margin;
    reg  [LANES-1:0]       pending_trip;
    reg  [LANES-1:0]       cleared;

    function [3:0] next_pending(input [3:0] count, input taken, input event_seen);
        begin
            if (taken)
                next_pending = {3'd0, event_seen};
            else if (event_seen && count != 4'hF)
                next_pending = count + 4'd1;
            else
                next_pending = count;
        end
    endfunction

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lanes
            // The counts restart when the lane is served and one cycle after a clear.
            wire taken = service_copy[5 * (k / 6) +: 5] == k || clear_copy[k / 6];

            always @(posedge clock) begin
                pending_frame[4 * k +: 4] <= next_pending(pending_frame[4 * k +: 4], taken, frame_event[k]);
                pending_parity[4 * k +: 4] <= next_pending(pending_parity[4 * k +: 4], taken, parity_event[k]);
                pending_word[4 * k +: 4] <= next_pending(pending_word[4 * k +: 4], taken, word_event[k]);
                pending_lock[k] <= lock_loss_event[k] || (pending_lock[k] && !taken);
                pending_margin[k] <= margin_event[k] || (pending_margin[k] && !taken);
                pending_trip[k] <= trip_event[k] || (pending_trip[k] && !taken);

                // A clear marks every lane, and each lane's stored counts read as zero until its served
                // counts are written back.
                if (clear_held)
                    cleared[k] <= 1'b1;
                else if (written == k)
                    cleared[k] <= 1'b0;
            end
        end
    endgenerate

    // GATHER
    // The served lane's waiting counts are taken through its group first, so no path from the lanes
    // across the chip crosses the whole 30-way selection in one cycle.

    reg                     gather_cleared;
    reg  [4 * GROUPS - 1:0] group_frame;
    reg  [4 * GROUPS - 1:0] group_parity;
    reg  [4 * GROUPS - 1:0] group_word;
    reg  [GROUPS - 1:0]     group_lock;
    reg  [GROUPS - 1:0]     group_margin;
    reg  [GROUPS - 1:0]     group_trip;

    always @(posedge clock) begin : gather
        integer g;
        integer lane;
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_frame[4 * g +: 4] <= 4'd0;
            group_parity[4 * g +: 4] <= 4'd0;
            group_word[4 * g +: 4] <= 4'd0;
            group_lock[g] <= 1'b0;
            group_margin[g] <= 1'b0;
            group_trip[g] <= 1'b0;
            for (lane = 6 * g; lane < 6 * g + 6 && lane < LANES; lane = lane + 1)
                if (service_copy[5 * g +: 5] == lane[4:0]) begin
                    group_frame[4 * g +: 4] <= pending_frame[4 * lane +: 4];
                    group_parity[4 * g +: 4] <= pending_parity[4 * lane +: 4];
                    group_word[4 * g +: 4] <= pending_word[4 * lane +: 4];
                    group_lock[g] <= pending_lock[lane];
                    group_margin[g] <= pending_margin[lane];
                    group_trip[g] <= pending_trip[lane];
                end
        end
        gathered <= served;
        gather_cleared <= clear_held;
    end

    // COUNT MEMORY
    reg  [15:0] frame_memory [0:31];
    reg  [15:0] parity_memory [0:31];
    reg  [15:0] lock_memory [0:31];
    reg  [15:0] margin_memory [0:31];
    reg  [15:0] word_memory [0:31];
    reg  [15:0] trip_memory [0:31];

    // The gathered lane's counts are read in one cycle and written back in the next, so the memory read and
    // the saturating add do not share a cycle. A lane comes round again only after LANES cycles.
    reg  [15:0] frame_stored;
    reg  [15:0] parity_stored;
    reg  [15:0] lock_stored;
    reg  [15:0] margin_stored;
    reg  [15:0] word_stored;
    reg  [15:0] trip_stored;
    reg  [3:0]  frame_added;
    reg  [3:0]  parity_added;
    reg  [3:0]  word_added;
    reg         lock_added;
    reg         margin_added;
    reg         trip_added;

    function [15:0] add(input [15:0] count, input [3:0] increment);
        reg [16:0] total;
        begin
            total = {1'b0, count} + {13'd0, increment};
            add = total[16] ? 16'hFFFF : total[15:0];
        end
    endfunction

    wire [2:0] group = gathered >= 5'd24 ? 3'd4 : gathered >= 5'd18 ? 3'd3 : gathered >= 5'd12 ? 3'd2
                     : gathered >= 5'd6 ? 3'd1 : 3'd0;

    always @(posedge clock) begin
        written <= gathered;
        frame_stored <= cleared[gathered] || clear_held ? 16'd0 : frame_memory[gathered];
        parity_stored <= cleared[gathered] || clear_held ? 16'd0 : parity_memory[gathered];
        lock_stored <= cleared[gathered] || clear_held ? 16'd0 : lock_memory[gathered];
        margin_stored <= cleared[gathered] || clear_held ? 16'd0 : margin_memory[gathered];
        word_stored <= cleared[gathered] || clear_held ? 16'd0 : word_memory[gathered];
        trip_stored <= cleared[gathered] || clear_held ? 16'd0 : trip_memory[gathered];
        frame_added <= clear_held || gather_cleared ? 4'd0 : group_frame[4 * group +: 4];
        parity_added <= clear_held || gather_cleared ? 4'd0 : group_parity[4 * group +: 4];
        word_added <= clear_held || gather_cleared ? 4'd0 : group_word[4 * group +: 4];
        lock_added <= !clear_held && !gather_cleared && group_lock[group];
        margin_added <= !clear_held && !gather_cleared && group_margin[group];
        trip_added <= !clear_held && !gather_cleared && group_trip[group];
    end

    always @(posedge clock) begin
        frame_memory[written] <= add(frame_stored, frame_added);
        parity_memory[written] <= add(parity_stored, parity_added);
        lock_memory[written] <= add(lock_stored, {3'd0, lock_added});
        margin_memory[written] <= add(margin_stored, {3'd0, margin_added});
        word_memory[written] <= add(word_stored, word_added);
        trip_memory[written] <= add(trip_stored, {3'd0, trip_added});
    end

    // REGISTER READ
    // The cleared flag is applied by the reader one stage later, so the 30-way flag select and the
    // memory read run side by side.
    assign read_cleared = read_lane < LANES ? cleared[read_lane] : 1'b1;

    assign frame_errors = frame_memory[read_lane];
    assign parity_errors = parity_memory[read_lane];
    assign lock_losses = lock_memory[read_lane];
    assign margin_errors = margin_memory[read_lane];
    assign word_errors = word_memory[read_lane];
    assign limit_trips = trip_memory[read_lane];

endmodule

`default_nettype wire
