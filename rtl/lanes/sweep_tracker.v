// Widest run of good delay taps for the receive lanes of one side, kept in distributed memory and served two lanes a cycle.
`default_nettype none

module sweep_tracker #(
    parameter LANES = 30
) (
    input  wire               clock,
    input  wire               reset,
    input  wire [LANES-1:0]   judged,        // one pulse per judged tap
    input  wire [LANES-1:0]   judged_good,
    input  wire [LANES-1:0]   judged_first,  // tap 0, the start of a sweep
    input  wire [LANES-1:0]   judged_last,   // tap 127, the end of a sweep
    output reg  [13:0]        center,        // even lanes in bits 0-6, odd lanes in bits 7-13
    output reg  [1:0]         found,
    output reg  [LANES-1:0]   done           // one pulse when the center of a finished sweep is on its bus
);

    localparam BANK_LANES = (LANES + 1) / 2;
    localparam GROUPS = (LANES + 5) / 6;
    localparam integer LAST_SERVICE = BANK_LANES - 1;

    // PENDING JUDGEMENTS
    // A lane judges a tap at most once every three dwell ticks, 27 cycles or more, and each bank serves
    // a lane every BANK_LANES cycles, so a judgement is always taken before the next one arrives.
    reg  [LANES-1:0] pending;
    reg  [LANES-1:0] good;
    reg  [LANES-1:0] first;
    reg  [LANES-1:0] last;
    reg  [3:0]       service;
    reg  [3:0]       served;
    reg  [3:0]       gathered;
    wire [4 * GROUPS - 1:0] service_copy;

    // SERVICE ORDER
    // As in the error counters, every group of six lanes decodes the service number from a kept copy one
    // cycle late, and gathers its pending judgement for each bank before the bank takes it.
    always @(posedge clock) begin
        if (reset || service == LAST_SERVICE[3:0])
            service <= 4'd0;
        else
            service <= service + 4'd1;
        served <= service;
        gathered <= served;
    end

    local_copy #(
        .WIDTH(4 * GROUPS)
    ) service_copies (
        .clock(clock),
        .shared({GROUPS{service}}),
        .copy(service_copy)
    );

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lanes
            localparam integer NUMBER = k / 2;

            always @(posedge clock)
                if (reset) begin
                    pending[k] <= 1'b0;
                end else if (judged[k]) begin
                    pending[k] <= 1'b1;
                    good[k] <= judged_good[k];
                    first[k] <= judged_first[k];
                    last[k] <= judged_last[k];
                end else if (service_copy[4 * (k / 6) +: 4] == NUMBER[3:0]) begin
                    pending[k] <= 1'b0;
                end
        end
    endgenerate

    // BANKS
    // Entry fields: position of the last judged tap, start and length of the present run and of the best run.
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : banks
            reg  [36:0] entry [0:15];

            // GATHER
            reg  [GROUPS - 1:0] group_pending;
            reg  [GROUPS - 1:0] group_good;
            reg  [GROUPS - 1:0] group_first;
            reg  [GROUPS - 1:0] group_last;

            always @(posedge clock) begin : gather
                integer g;
                integer member;
                for (g = 0; g < GROUPS; g = g + 1) begin
                    group_pending[g] <= 1'b0;
                    group_good[g] <= 1'b0;
                    group_first[g] <= 1'b0;
                    group_last[g] <= 1'b0;
                    for (member = 6 * g + b; member < 6 * g + 6 && member < LANES; member = member + 2)
                        if (service_copy[4 * g +: 4] == member[4:1]) begin
                            group_pending[g] <= pending[member];
                            group_good[g] <= good[member];
                            group_first[g] <= first[member];
                            group_last[g] <= last[member];
                        end
                end
            end

            // READ
            wire [4:0] lane = {gathered, b == 1};
            wire [2:0] group = lane >= 5'd24 ? 3'd4 : lane >= 5'd18 ? 3'd3 : lane >= 5'd12 ? 3'd2
                             : lane >= 5'd6 ? 3'd1 : 3'd0;

            // The gathered flags are padded to the eight codes of the group number, for a side with one group.
            wire [7:0] pending_groups = {{(8 - GROUPS){1'b0}}, group_pending};
            wire [7:0] good_groups = {{(8 - GROUPS){1'b0}}, group_good};
            wire [7:0] first_groups = {{(8 - GROUPS){1'b0}}, group_first};
            wire [7:0] last_groups = {{(8 - GROUPS){1'b0}}, group_last};

            reg         taken;
            reg         taken_good;
            reg         taken_first;
            reg         taken_last;
            reg  [3:0]  taken_index;
            reg  [4:0]  taken_lane;
            reg  [36:0] taken_entry;

            always @(posedge clock) begin
                taken <= !reset && pending_groups[group];
                taken_good <= good_groups[group];
                taken_first <= first_groups[group];
                taken_last <= last_groups[group];
                taken_index <= gathered;
                taken_lane <= lane;
                taken_entry <= entry[gathered];
            end

            // UPDATE
            // A sweep's first tap starts from an empty entry, so no lane has to clear its entry on a restart.
            wire [6:0] position = taken_first ? 7'd0 : taken_entry[36:30] + 7'd1;
            wire [6:0] run_start = taken_first ? 7'd0 : taken_entry[29:23];
            wire [7:0] run_length = taken_first ? 8'd0 : taken_entry[22:15];
            wire [6:0] best_start = taken_first ? 7'd0 : taken_entry[14:8];
            wire [7:0] best_length = taken_first ? 8'd0 : taken_entry[7:0];
            wire [6:0] run_first = run_length == 8'd0 ? position : run_start;
            wire [7:0] run_next = run_length + 8'd1;
            wire       run_best = taken_good && run_length >= best_length;

            wire [36:0] updated = {position,
                                   taken_good ? run_first : run_start,
                                   taken_good ? run_next : 8'd0,
                                   run_best ? run_first : best_start,
                                   run_best ? run_next : best_length};

            // WRITE
            // The updated entry is registered before the write. The bank reads an entry every BANK_LANES cycles,
            // three or more, and the write lands two cycles after the read.
            reg         written;
            reg  [3:0]  written_index;
            reg  [36:0] written_entry;
            reg         finished;
            reg  [4:0]  finished_lane;

            always @(posedge clock) begin
                written <= taken;
                written_index <= taken_index;
                written_entry <= updated;
                finished <= taken && taken_last;
                finished_lane <= taken_lane;
                if (written)
                    entry[written_index] <= written_entry;
            end

            wire [6:0] finished_start = written_entry[14:8];
            wire [7:0] finished_length = written_entry[7:0];

            // CENTER
            always @(posedge clock) begin
                center[7 * b +: 7] <= finished_start + finished_length[7:1];
                found[b] <= finished_length != 8'd0;
            end

            for (k = b; k < LANES; k = k + 2) begin : outputs
                always @(posedge clock)
                    done[k] <= !reset && finished && finished_lane == k;
            end
        end
    endgenerate

endmodule

`default_nettype wire
