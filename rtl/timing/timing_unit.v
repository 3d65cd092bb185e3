// Fast-command decode, crossing and orbit counters, resync, accept and command-error counting on the core grid.
`default_nettype none

module timing_unit #(
    parameter integer CAPTURE_CYCLES = 4,        // read point to the fast-command word in the fabric
    parameter integer BORDER_CYCLES = 0,         // early tap to the neighbor payload of the transmitters
    parameter integer TRANSMIT_CYCLES = 6,       // start of the load slot to the end of the last bit
    parameter integer OUTPUT_CYCLES = 45,        // reference time to the end of the last sorter bit
    parameter integer SEARCH_SLOT = 1,           // grid slot that starts the search crossing
    parameter integer PIPELINE_CROSSINGS = 15    // reference time to last sorter bit, 45 cycles
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [1:0]  slot,
    input  wire [1:0]  fast_command_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  fast_command_word,       // bits 5-9 reserved
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        fast_command_valid,
    input  wire        fast_command_bc0_marker,
    input  wire        fast_command_failed,
    input  wire [11:0] orbit_length,
    input  wire        resync_request,
    input  wire        counter_clear,
    output reg  [1:0]  grid_slot,
    output wire [1:0]  grid_slot_next,         // grid_slot of the following cycle
    output reg         search_start,
    output wire [1:0]  neighbor_load_slot,
    output wire [1:0]  sorter_load_slot,
    output reg  [11:0] reference_crossing,
    output reg         counter_set,
    output reg         resync,
    output reg         resync_active,
    output reg  [31:0] orbit_count,
    output reg  [31:0] accept_count,
    output reg  [15:0] bc0_mismatches,
    output reg         accept,
    output reg         spy_trigger,
    output reg  [15:0] dropped_commands,
    output reg  [15:0] inactive_crossings,
    output reg         commands_lost           // one cycle after the command read, as accept
);

    // PROCESSING GRID
    // Grid slot 0 starts one cycle after the fast-command word is captured, so it lies at read slot
    // r + CAPTURE_CYCLES + 1 of the core grid and moves only when the host moves r.
    localparam integer GRID_OFFSET = (CAPTURE_CYCLES + 1) % 3;
    localparam integer NEIGHBOR_OFFSET = (GRID_OFFSET + BORDER_CYCLES) % 3;
    localparam integer SORTER_OFFSET = (OUTPUT_CYCLES - TRANSMIT_CYCLES) % 3;

    function automatic [1:0] modulo_three(input [3:0] value);
        modulo_three = value >= 4'd9 ? value[1:0] - 2'd1 : value >= 4'd6 ? value[1:0] - 2'd2
                     : value >= 4'd3 ? value[1:0] - 2'd3 : value[1:0];
    endfunction

    wire [3:0] grid_sum = {2'd0, slot} + 4'd7 - {2'd0, fast_command_slot} - GRID_OFFSET[3:0];
    wire [1:0] grid_next = modulo_three(grid_sum);

    assign grid_slot_next = reset ? 2'd0 : grid_next;

    assign neighbor_load_slot = modulo_three({2'd0, fast_command_slot} + NEIGHBOR_OFFSET[3:0]);
    assign sorter_load_slot = modulo_three({2'd0, fast_command_slot} + SORTER_OFFSET[3:0]);

    always @(posedge clock)
        grid_slot <= grid_slot_next;

    always @(posedge clock) begin
        if (reset) begin
            search_start <= 1'b0;
        end else begin
            search_start <= grid_next == SEARCH_SLOT[1:0];
        end
    end

    // COMMAND DECODE
    // The captured word is first seen in grid slot 2, the last cycle before the grid crossing it starts.
    wire read_now = grid_slot == 2'd2 && fast_command_valid;
    wire bc0_command = read_now && fast_command_word[0];
    wire resync_command = read_now && fast_command_word[1];
    wire accept_command = read_now && fast_command_word[2];
    wire spy_command = read_now && fast_command_word[3];
    wire event_counter_reset = read_now && fast_command_word[4];
    wire crossing_end = grid_slot == 2'd2;

    // CROSSING COUNTER
    // The count changes only at the end of grid slot 2, so every grid crossing sees one value. An armed BC0
    // makes the grid crossing that starts next count 0. Later BC0 commands are only compared with the count.
    reg         armed;
    wire [11:0] count_after = reference_crossing + 12'd1 >= orbit_length ? 12'd0 : reference_crossing + 12'd1;

    always @(posedge clock) begin
        resync <= 1'b0;

        if (reset) begin
            reference_crossing <= 12'd0;
            counter_set <= 1'b0;
            armed <= 1'b1;
            orbit_count <= 32'd0;
            bc0_mismatches <= 16'd0;
        end else begin
            if (resync_command || resync_request) begin
                resync <= 1'b1;
                armed <= 1'b1;
                counter_set <= 1'b0;
            end

            if (bc0_command && (armed || resync_command)) begin
                armed <= 1'b0;
                counter_set <= 1'b1;
            end else if (bc0_command && (count_after != 12'd0 || !fast_command_bc0_marker)) begin
                if (bc0_mismatches != 16'hffff)
                    bc0_mismatches <= bc0_mismatches + 16'd1;
            end

            if (crossing_end) begin
                if (bc0_command && (armed || resync_command)) begin
                    reference_crossing <= 12'd0;
                    orbit_count <= orbit_count + 32'd1;
                end else begin
                    reference_crossing <= count_after;
                    if (count_after == 12'd0)
                        orbit_count <= orbit_count + 32'd1;
                end
            end
        end
    end

    // RESYNC IN PROGRESS
    // Outputs stay zero from the resync until the first crossing after the resync's BC0 has
    // left the pipeline.
    reg [4:0] settle_count;

    always @(posedge clock) begin
        if (reset) begin
            resync_active <= 1'b0;
            settle_count <= 5'd0;
        end else if (resync_command || resync_request) begin
            resync_active <= 1'b1;
            settle_count <= 5'd0;
        end else if (resync_active && counter_set && crossing_end) begin
            if (settle_count == PIPELINE_CROSSINGS[4:0])
                resync_active <= 1'b0;
            else
                settle_count <= settle_count + 5'd1;
        end
    end

    // ACCEPTS
    always @(posedge clock) begin
        if (reset) begin
            accept_count <= 32'd0;
            accept <= 1'b0;
            spy_trigger <= 1'b0;
        end else begin
            if (event_counter_reset)
                accept_count <= {31'd0, accept_command};
            else if (accept_command)
                accept_count <= accept_count + 32'd1;
            accept <= accept_command;
            spy_trigger <= spy_command;
        end
    end

    // COMMAND ERRORS
    // A failing word reaches the decode as zero, so it is counted here and decodes no command.
    wire dropped_command = crossing_end && fast_command_valid && fast_command_failed;
    wire inactive_crossing = crossing_end && !fast_command_valid;

    always @(posedge clock) begin
        commands_lost <= !reset && (dropped_command || inactive_crossing);

        if (reset || counter_clear) begin
            dropped_commands <= 16'd0;
            inactive_crossings <= 16'd0;
        end else begin
            if (dropped_command && dropped_commands != 16'hffff)
                dropped_commands <= dropped_commands + 16'd1;
            if (inactive_crossing && inactive_crossings != 16'hffff)
                inactive_crossings <= inactive_crossings + 16'd1;
        end
    end

endmodule

`default_nettype wire
