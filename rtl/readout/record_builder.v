// Accept queue and record builder that copies three latency rows and a header into the event FIFO.
`default_nettype none

module record_builder (
    input  wire         clock,
    input  wire         reset,
    input  wire         counter_clear,
    input  wire [8:0]   row,                 // row of the current grid crossing
    input  wire [8:0]   complete_row,        // newest row with every column written
    input  wire         header_write,
    input  wire [71:0]  header_data,         // lane_active, orbit bits 0-29, crossing
    input  wire [31:0]  orbit_count,
    input  wire         accept,
    input  wire [31:0]  accept_count,
    input  wire         resync_active,
    input  wire [7:0]   accept_latency,
    input  wire         delay_range_error,   // delay settings outside the rows' range
    input  wire         commands_lost,       // dropped command word or lane 29 inactive at a command read
    output reg  [8:0]   row_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [395:0] row_read_data,       // bits 390-392 are not in the record
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         fifo_space,
    output reg          fifo_write,
    output reg  [31:0]  fifo_data,
    output reg          fifo_commit,
    output reg  [15:0]  dropped_records,
    output reg  [31:0]  records_written
);

    localparam integer RECORD_WORDS = 42;
    localparam integer QUEUE_DEPTH = 16;

    // HEADER HISTORY
    // Crossing, low orbit bits and LANE_ACTIVE of every row, two DP16KD in 512 x 36 mode.
    reg  [8:0]  accepted_row;
    wire [71:0] header_read;

    genvar block;

    generate
        for (block = 0; block < 2; block = block + 1) begin : header_memory
            block_ram columns (
                .write_clock   (clock),
                .write_enable  (header_write),
                .write_address (row),
                .write_data    (header_data[36 * block +: 36]),
                .read_clock    (clock),
                .read_address  (accepted_row),
                .read_data     (header_read[36 * block +: 36])
            );
        end
    endgenerate

    // ACCEPT QUEUE
    // Sixteen accepts wait for their rows. An accept that finds the queue full is dropped, and
    // the next accept queued carries the drop, so bit 3 lands on the next record in accept order.
    // Lost commands wait in the same way for bit 5.
    (* ram_style = "distributed" *) reg [43:0] queue [0:QUEUE_DEPTH-1];
    reg  [4:0] queue_write;
    reg  [4:0] queue_read;
    reg  [1:0] head_stale;
    reg        queued_drop;             // an accept was dropped at the queue since the last one queued
    reg        queued_lost;             // a command was lost since the last accept queued

    initial begin
        queue_write = 5'd0;
        queue_read = 5'd0;
        head_stale = 2'b11;
    end

    wire queue_full = queue_write - queue_read == QUEUE_DEPTH[4:0];
    wire queue_empty = queue_write == queue_read;

    always @(posedge clock)
        if (accept && !queue_full)
            queue[queue_write[3:0]] <= {queued_lost, queued_drop, resync_active, accept_count, row - {1'b0, accept_latency}};

    wire [43:0] head = queue[queue_read[3:0]];
    wire [8:0]  head_row = head[8:0];

    // HEAD CHECK
    // Row n + 1 is written when the newest complete row lies 1 to 495 rows past row n. The
    // distance sits just below 512 while the accept still waits for its rows. The head row and
    // the check are registered, so after each step of the read pointer the builder waits two
    // cycles for the check of the new head.
    reg  [8:0] head_row_held;
    reg        head_present;
    reg        head_ready;

    wire [8:0] distance = complete_row - head_row_held;

    always @(posedge clock) begin
        head_row_held <= head_row;
        head_present <= !queue_empty;
        head_ready <= head_present && distance != 9'd0 && distance < 9'd496;
    end

    // SEQUENCE
    reg        memory_valid;
    reg  [5:0] memory_word;
    reg        row_valid;
    reg  [5:0] row_word;

    wire pipeline_busy = memory_valid || row_valid || fifo_write;

    reg        building;
    reg [5:0]  issue_word;
    reg [8:0]  row_before;
    reg [8:0]  row_after;
    reg [31:0] accepted_number;
    reg        accepted_resync;
    reg        drop_pending;            // a record was dropped at the FIFO since the last one built
    reg        dropped_flag;
    reg        lost_flag;

    wire decide = head_ready && head_stale == 2'b00 && !building && !pipeline_busy;
    wire start = decide && fifo_space;
    wire drop_head = decide && !fifo_space;
    wire drop_accept = accept && queue_full;
    wire last_issue = building && issue_word == RECORD_WORDS[5:0] - 6'd1;

    always @(posedge clock) begin
        if (reset) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
            queued_drop <= 1'b0;
            head_stale <= 2'b11;
            building <= 1'b0;
            issue_word <= 6'd0;
            drop_pending <= 1'b0;
            dropped_flag <= 1'b0;
        end else begin
            if (accept && !queue_full)
                queue_write <= queue_write + 5'd1;
            if (start || drop_head)
                queue_read <= queue_read + 5'd1;
            head_stale <= {head_stale[0], start || drop_head};

            if (start) begin
                building <= 1'b1;
                issue_word <= 6'd0;
                accepted_row <= head_row;
                row_before <= head_row - 9'd1;
                row_after <= head_row + 9'd1;
                accepted_number <= head[40:9];
                accepted_resync <= head[41];
                dropped_flag <= drop_pending || head[42];
                lost_flag <= head[43];
            end else if (last_issue) begin
                building <= 1'b0;
            end else if (building) begin
                issue_word <= issue_word + 6'd1;
            end

            if (drop_accept)
                queued_drop <= 1'b1;
            else if (accept)
                queued_drop <= 1'b0;

            if (drop_head)
                drop_pending <= 1'b1;
            else if (start)
                drop_pending <= 1'b0;
        end

        if (reset || counter_clear)
            queued_lost <= 1'b0;
        else if (commands_lost)
            queued_lost <= 1'b1;
        else if (accept && !queue_full)
            queued_lost <= 1'b0;
    end

    // ROW READS
    // Words 0 to 3 read row n for its flags, 4 to 16 row n - 1, 17 to 28 row n, 29 to 41 row n + 1.
    // The address register takes the row of the word issued next.
    always @(posedge clock)
        if (start)
            row_read_address <= head_row;
        else if (building && issue_word == 6'd3)
            row_read_address <= row_before;
        else if (building && issue_word == 6'd16)
            row_read_address <= accepted_row;
        else if (building && issue_word == 6'd28)
            row_read_address <= row_after;

    // PIPELINE
    // Issue, block latch, block output register, word register. The header history and the rows
    // come out of the block output registers with the word they belong to.
    reg row_starts_odd;                  // first word of row n - 1 or n + 1
    reg row_starts_even;                 // first word of row n

    always @(posedge clock) begin
        if (reset) begin
            memory_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            memory_valid <= building;
            row_valid <= memory_valid;
        end
        memory_word <= issue_word;
        row_word <= memory_word;
        row_starts_odd <= memory_word == 6'd4 || memory_word == 6'd29;
        row_starts_even <= memory_word == 6'd17;
    end

    // ROW CHUNKS
    // A record word holds two 16-bit chunks of a row, and the words of one row take consecutive
    // chunk pairs. A shift register loaded at the row's first word therefore replaces a 24-way
    // select. Rows n - 1 and n + 1 give chunk 0 to a half word, so they load from chunk 1.
    wire [399:0] payload = {10'd0, row_read_data[389:0]};
    reg  [383:0] chunks;

    always @(posedge clock)
        if (row_starts_odd)
            chunks <= payload[399:16];
        else if (row_starts_even)
            chunks <= {16'd0, payload[399:32]};
        else
            chunks <= {32'd0, chunks[383:32]};

    // Bytes go out in row order, each with row bit 8b at its bit 0, and the first byte of a word
    // is its high byte.
    function automatic [15:0] chunk(input [15:0] bits);
        chunk = {bits[7:0], bits[15:8]};
    endfunction

    // HEADER FIELDS
    // Only orbit bits 0-29 are kept per row. The upper bits come from the present orbit, less one
    // when the low bits have wrapped since crossing n.
    wire [29:0] orbit_low = header_read[41:12];
    reg  [1:0]  orbit_high;
    reg  [2:0]  row_flags;               // counter set, resync, RUN of row n

    always @(posedge clock) begin
        orbit_high <= orbit_count[31:30] - {1'b0, orbit_low > orbit_count[29:0]};
        if (row_valid && row_word == 6'd3)
            row_flags <= {row_read_data[395], row_read_data[394], row_read_data[393]};
    end

    wire [15:0] error_flags = {10'd0, lost_flag, delay_range_error, dropped_flag, accepted_resync || row_flags[1], !row_flags[2],
                               !row_flags[0]};

    // WORD REGISTER
    always @(posedge clock) begin
        if (reset) begin
            fifo_write <= 1'b0;
            fifo_commit <= 1'b0;
        end else begin
            fifo_write <= row_valid;
            fifo_commit <= row_valid && row_word == RECORD_WORDS[5:0] - 6'd1;
        end

        case (row_word)
            6'd0: fifo_data <= {16'd168, 4'd0, header_read[11:0]};
            6'd1: fifo_data <= {orbit_high, orbit_low};
            6'd2: fifo_data <= accepted_number;
            6'd3: fifo_data <= {2'd0, header_read[71:42]};
            6'd4: fifo_data <= {error_flags, chunk(payload[15:0])};
            6'd17: fifo_data <= {chunk(payload[15:0]), chunk(payload[31:16])};
            6'd29: fifo_data <= {chunk(chunks[15:0]), chunk(payload[15:0])};
            default: fifo_data <= {chunk(chunks[15:0]), chunk(chunks[31:16])};
        endcase
    end

    // COUNTERS
    // Drops are counted one cycle late, and counter clear masks a drop of its own cycle, so clear
    // still wins against a drop in the same cycle.
    reg [1:0] drop_count;

    always @(posedge clock) begin
        drop_count <= reset || counter_clear ? 2'd0 : {1'b0, drop_head} + {1'b0, drop_accept};

        if (reset || counter_clear)
            dropped_records <= 16'd0;
        else if (drop_count != 2'd0)
            dropped_records <= dropped_records > 16'hffff - {14'd0, drop_count} ? 16'hffff
                             : dropped_records + {14'd0, drop_count};

        if (reset)
            records_written <= 32'd0;
        else if (fifo_write && fifo_commit)
            records_written <= records_written + 32'd1;
    end

endmodule

`default_nettype wire
