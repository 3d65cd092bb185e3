// Latency pipeline, accept readout, event FIFO and spy memory.
`default_nettype none

module readout #(
    parameter integer SORTER_CROSSINGS = 6       // search crossing start to the sorter load, 18 cycles
) (
    input  wire         clock,                   // core_clock
    input  wire         reset,                   // core_reset
    input  wire [1:0]   grid_slot,
    input  wire [11:0]  reference_crossing,
    input  wire         counter_set,
    input  wire         resync_active,
    input  wire [31:0]  orbit_count,
    input  wire         accept,
    input  wire [31:0]  accept_count,
    input  wire         commands_lost,
    input  wire         spy_trigger,
    input  wire         sorter_run,          // gate flag of sorter_payload, valid with it
    input  wire         counter_clear,
    input  wire [29:0]  lane_active,
    input  wire [2:0]   neighbor_read_delay,
    input  wire [3:0]   output_delay,
    input  wire [9:0]   fast_command_word,
    input  wire         fast_command_valid,
    input  wire [49:0]  neighbor_payload,
    input  wire [239:0] search_pads,
    input  wire [29:0]  upper_border,
    input  wire [19:0]  lower_border,
    input  wire [39:0]  sorter_payload,
    input  wire         register_request,
    input  wire         register_write,
    input  wire [23:0]  register_address,
    input  wire [31:0]  register_write_data,
    output wire         register_done,
    output wire         register_error,
    output wire [31:0]  register_read_data,
    input  wire         system_clock,
    input  wire         system_reset,
    output wire         event_valid,
    output wire [31:0]  event_data,
    input  wire         event_read,
    output wire [7:0]   event_records
);

    // ROW POINTER
    // Free-running, so rows keep crossing order across the orbit wrap. It steps with the
    // crossing counter at the end of grid slot 2. Bit 9 counts laps of the 512 rows, which the
    // spy needs to tell a stop 511 crossings ahead from the row just behind.
    reg [9:0] row_count;

    initial
        row_count = 10'd0;

    always @(posedge clock)
        if (grid_slot == 2'd2)
            row_count <= row_count + 10'd1;

    wire [8:0] row = row_count[8:0];

    // GRID SLOT 2 OF THE CROSSING BEFORE
    // The fast-command word of crossing n is decoded here, and the neighbor quiet flag is taken
    // for the border load in the next cycle.
    reg [9:0] fast_command_held;
    reg       neighbor_quiet;
    reg       sorter_quiet;

    initial begin
        neighbor_quiet = 1'b1;
        sorter_quiet = 1'b1;
    end

    always @(posedge clock) begin
        if (grid_slot == 2'd2) begin
            fast_command_held <= fast_command_valid ? fast_command_word : 10'd0;
            neighbor_quiet <= resync_active;
        end
        if (grid_slot == 2'd0) begin
            sorter_quiet <= resync_active;
        end
    end

    // GRID SLOT 0, EARLY COLUMNS
    // The border words, the flags and the fast-command word of crossing n wait in two 16-entry
    // distributed memories until their EBR columns are written.
    wire [49:0] border_sent = neighbor_quiet ? 50'd0 : neighbor_payload;
    wire        early_write = grid_slot == 2'd0;

    (* ram_style = "distributed" *) reg [33:0] early_front [0:15];
    (* ram_style = "distributed" *) reg [29:0] early_back [0:15];

    always @(posedge clock)
        if (early_write) begin
            early_front[row[3:0]] <= {border_sent[23:0], fast_command_held};
            early_back[row[3:0]] <= {counter_set, spy_trigger, accept, reference_crossing == 12'd0, border_sent[49:24]};
        end

    // WRITE ROWS
    // Registered in every cycle. The row pointer steps at the end of grid slot 2, so both rows
    // are current from grid slot 1 on, where the columns are written.
    reg  [9:0]   front_count;
    reg  [9:0]   back_count;

    always @(posedge clock) begin
        front_count <= row_count - {7'd0, neighbor_read_delay};
        back_count <= row_count - SORTER_CROSSINGS[9:0] - {7'd0, neighbor_read_delay} - {6'd0, output_delay};
    end

    // GRID SLOT 1, SEARCH COLUMNS
    // The search tap holds crossing n = g - NEIGHBOR_READ_DELAY in grid crossing g. Row bits
    // 0-323 are written now.
    wire         front_write = grid_slot == 2'd1;
    wire [8:0]   front_address = front_count[8:0];
    wire [33:0]  front_early = early_front[front_address[3:0]];
    wire [323:0] front_data = {front_early, lower_border, upper_border, search_pads};

    // GRID SLOT 1, SORTER COLUMNS
    // The sorter load slot is grid slot 1 as well. Its word was searched SORTER_CROSSINGS
    // earlier and delayed by OUTPUT_DELAY. The early memory keeps 16 crossings, which covers
    // the sum while NEIGHBOR_READ_DELAY and OUTPUT_DELAY add up to at most 9.
    wire         back_write = grid_slot == 2'd1;
    wire [8:0]   back_address = back_count[8:0];
    wire [29:0]  back_early = early_back[back_address[3:0]];
    wire [39:0]  sorter_sent = sorter_quiet ? 40'd0 : sorter_payload;
    wire [71:0]  back_data = {back_early[29], sorter_quiet, sorter_run, back_early[28:26], sorter_sent, back_early[25:0]};

    reg [8:0] complete_row;

    initial
        complete_row = 9'd0;

    always @(posedge clock)
        if (back_write)
            complete_row <= back_address;

    // LATENCY PIPELINE
    wire [8:0]   latency_read_address;
    wire [395:0] latency_read_data;

    row_memory latency_pipeline (
        .clock         (clock),
        .front_write   (front_write),
        .front_address (front_address),
        .front_data    (front_data),
        .back_write    (back_write),
        .back_address  (back_address),
        .back_data     (back_data),
        .read_address  (latency_read_address),
        .read_data     (latency_read_data)
    );

    // RECORD BUILDER
    wire [7:0]  accept_latency;
    wire        fifo_space;
    wire        fifo_write;
    wire [31:0] fifo_data;
    wire        fifo_commit;
    wire [15:0] dropped_records;
    wire [31:0] records_written;

    // DELAY RANGE
    // The early memories hold 16 crossings, so rows are exact only for NEIGHBOR_READ_DELAY from 1 to 9
    // with NEIGHBOR_READ_DELAY + OUTPUT_DELAY at most 9. Records built outside that range carry error
    // flag bit 4 instead of silently wrong rows.
    reg delay_range_error;

    always @(posedge clock)
        delay_range_error <= neighbor_read_delay == 3'd0 || {2'b00, neighbor_read_delay} + {1'b0, output_delay} > 5'd9;

    record_builder builder (
        .clock            (clock),
        .reset            (reset),
        .counter_clear    (counter_clear),
        .row              (row),
        .complete_row     (complete_row),
        .header_write     (early_write),
        .header_data      ({lane_active, orbit_count[29:0], reference_crossing}),
        .orbit_count      (orbit_count),
        .accept           (accept),
        .accept_count     (accept_count),
        .resync_active    (resync_active),
        .accept_latency   (accept_latency),
        .delay_range_error(delay_range_error),
        .commands_lost    (commands_lost),
        .row_read_address (latency_read_address),
        .row_read_data    (latency_read_data),
        .fifo_space       (fifo_space),
        .fifo_write       (fifo_write),
        .fifo_data        (fifo_data),
        .fifo_commit      (fifo_commit),
        .dropped_records  (dropped_records),
        .records_written  (records_written)
    );

    // EVENT FIFO
    event_fifo events (
        .write_clock   (clock),
        .write_reset   (reset),
        .write_valid   (fifo_write),
        .write_data    (fifo_data),
        .write_commit  (fifo_commit),
        .write_space   (fifo_space),
        .read_clock    (system_clock),
        .read_reset    (system_reset),
        .event_valid   (event_valid),
        .event_data    (event_data),
        .event_read    (event_read),
        .event_records (event_records)
    );

    // SPY MEMORY
    wire         spy_arm;
    wire         spy_register_trigger;
    wire [2:0]   spy_enable;
    wire [8:0]   spy_stop_delay;
    wire [7:0]   spy_match;
    wire         spy_front_write;
    wire         spy_back_write;
    wire         spy_recording;
    wire         spy_stopped;
    wire [8:0]   spy_stop_row;
    wire [8:0]   spy_trigger_row;
    wire [8:0]   spy_read_address;
    wire [395:0] spy_read_data;

    // The match is registered and seen in grid slot 2, still in the crossing of the sorter load.
    reg match;

    initial
        match = 1'b0;

    always @(posedge clock)
        match <= back_write && (sorter_sent[7:0] != 8'd0 && sorter_sent[7:0] >= spy_match
                                || sorter_sent[27:20] != 8'd0 && sorter_sent[27:20] >= spy_match);

    spy_control spy (
        .clock                (clock),
        .reset                (reset),
        .row_count            (row_count),
        .front_write          (front_write),
        .front_count          (front_count),
        .back_write           (back_write),
        .back_count           (back_count),
        .arm                  (spy_arm),
        .register_trigger     (spy_register_trigger),
        .fast_command_trigger (spy_trigger),
        .match_trigger        (match),
        .trigger_enable       (spy_enable),
        .stop_delay           (spy_stop_delay),
        .spy_front_write      (spy_front_write),
        .spy_back_write       (spy_back_write),
        .recording            (spy_recording),
        .stopped              (spy_stopped),
        .stop_row             (spy_stop_row),
        .trigger_row          (spy_trigger_row)
    );

    row_memory spy_memory (
        .clock         (clock),
        .front_write   (spy_front_write),
        .front_address (front_address),
        .front_data    (front_data),
        .back_write    (spy_back_write),
        .back_address  (back_address),
        .back_data     (back_data),
        .read_address  (spy_read_address),
        .read_data     (spy_read_data)
    );

    // REGISTERS
    readout_registers registers (
        .clock                (clock),
        .reset                (reset),
        .register_request     (register_request),
        .register_write       (register_write),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_done        (register_done),
        .register_error       (register_error),
        .register_read_data   (register_read_data),
        .accept_latency       (accept_latency),
        .spy_arm              (spy_arm),
        .spy_register_trigger (spy_register_trigger),
        .spy_enable           (spy_enable),
        .spy_stop_delay       (spy_stop_delay),
        .spy_match            (spy_match),
        .dropped_records      (dropped_records),
        .records_written      (records_written),
        .spy_recording        (spy_recording),
        .spy_stopped          (spy_stopped),
        .spy_stop_row         (spy_stop_row),
        .spy_trigger_row      (spy_trigger_row),
        .spy_read_address     (spy_read_address),
        .spy_read_data        (spy_read_data)
    );

endmodule

`default_nettype wire
