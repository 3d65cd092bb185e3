// Fast-command decode, crossing and orbit counters, resync and accept counting on the core grid.
`default_nettype none

module timing_unit #(
    parameter integer TRANSMIT_CYCLES = 8,       // start of the load slot to the end of the last bit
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
    input  wire [11:0] orbit_length,
    input  wire        resync_request,
    output wire [1:0]  read_slot,
    output wire [1:0]  load_slot,
    output reg  [11:0] reference_crossing,
    output reg         counter_set,
    output reg         resync,
    output reg         resync_active,
    output reg  [31:0] orbit_count,
    output reg  [31:0] accept_count,
    output reg  [15:0] bc0_mismatches,
    output reg         accept,
    output reg         spy_trigger
);

    localparam integer OFFSET = (3 - TRANSMIT_CYCLES % 3) % 3;
    localparam [1:0] LOAD_OFFSET = OFFSET[1:0];

    // SLOTS
    // The sorter words load at a fixed offset from the fast-command read slot, so the last bit
    // leaves on the same slot as the reference time, 15 crossings later.
    wire [2:0] load_sum = {1'b0, fast_command_slot} + {1'b0, LOAD_OFFSET};

    assign read_slot = fast_command_slot;
    assign load_slot = load_sum >= 3'd3 ? load_sum[1:0] - 2'd3 : load_sum[1:0];

    // COMMAND DECODE
    // The lane presents its word from the start of its read slot until the next capture.
    wire read_now = slot == fast_command_slot && fast_command_valid;
    wire bc0_command = read_now && fast_command_word[0];
    wire resync_command = read_now && fast_command_word[1];
    wire accept_command = read_now && fast_command_word[2];
    wire spy_command = read_now && fast_command_word[3];
    wire event_counter_reset = read_now && fast_command_word[4];
    wire crossing_start = slot == 2'd0;

    // CROSSING COUNTER
    // An armed BC0 makes the next grid crossing count 1, so reference_crossing never changes
    // inside a crossing. Later BC0 commands are only compared with the count.
    reg        armed;
    reg        set_pending;
    wire [11:0] count_after = reference_crossing + 12'd1 >= orbit_length ? 12'd0 : reference_crossing + 12'd1;
    wire [11:0] set_value = orbit_length > 12'd1 ? 12'd1 : 12'd0;

    always @(posedge clock) begin
        resync <= 1'b0;

        if (reset) begin
            reference_crossing <= 12'd0;
            counter_set <= 1'b0;
            armed <= 1'b1;
            set_pending <= 1'b0;
            orbit_count <= 32'd0;
            bc0_mismatches <= 16'd0;
        end else begin
            if (resync_command || resync_request) begin
                resync <= 1'b1;
                armed <= 1'b1;
                counter_set <= 1'b0;
                set_pending <= 1'b0;
            end

            if (bc0_command && (armed || resync_command)) begin
                armed <= 1'b0;
                set_pending <= 1'b1;
            end else if (bc0_command && !set_pending
                         && (reference_crossing != 12'd0 || !fast_command_bc0_marker)) begin
                if (bc0_mismatches != 16'hffff)
                    bc0_mismatches <= bc0_mismatches + 16'd1;
            end

            if (crossing_start) begin
                if (set_pending) begin
                    reference_crossing <= set_value;
                    counter_set <= 1'b1;
                    set_pending <= 1'b0;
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
        end else if (resync_active && counter_set && crossing_start) begin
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

endmodule

`default_nettype wire
