// Readout unit and readout packer between input and output registers, for out-of-context timing.
`default_nettype none

module readout_harness (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire [1:0]   grid_slot,
    input  wire [11:0]  reference_crossing,
    input  wire         counter_set,
    input  wire         resync_active,
    input  wire [31:0]  orbit_count,
    input  wire         accept,
    input  wire [31:0]  accept_count,
    input  wire         commands_lost,
    input  wire         spy_trigger,
    input  wire         run,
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
    output reg          register_done,
    output reg          register_error,
    output reg  [31:0]  register_read_data,
    input  wire         system_clock,
    input  wire         system_reset,
    input  wire         enable,
    input  wire         use_port_b,
    input  wire [47:0]  destination_mac,
    input  wire [31:0]  destination_ip,
    input  wire [15:0]  destination_port,
    output reg  [7:0]   readout_data,
    output reg          readout_last,
    output reg          readout_a_valid,
    input  wire         readout_a_ready,
    output reg          readout_b_valid,
    input  wire         readout_b_ready,
    output reg  [47:0]  readout_mac,
    output reg  [31:0]  readout_ip,
    output reg  [15:0]  readout_port,
    output reg  [15:0]  readout_length,
    output reg  [31:0]  readout_datagrams
);

    // CORE INPUT REGISTERS
    reg         core_reset_held;
    reg [1:0]   grid_slot_held;
    reg [11:0]  reference_crossing_held;
    reg         counter_set_held;
    reg         resync_active_held;
    reg [31:0]  orbit_count_held;
    reg         accept_held;
    reg [31:0]  accept_count_held;
    reg         commands_lost_held;
    reg         spy_trigger_held;
    reg         run_held;
    reg         counter_clear_held;
    reg [29:0]  lane_active_held;
    reg [2:0]   neighbor_read_delay_held;
    reg [3:0]   output_delay_held;
    reg [9:0]   fast_command_word_held;
    reg         fast_command_valid_held;
    reg [49:0]  neighbor_payload_held;
    reg [239:0] search_pads_held;
    reg [29:0]  upper_border_held;
    reg [19:0]  lower_border_held;
    reg [39:0]  sorter_payload_held;
    reg         register_request_held;
    reg         register_write_held;
    reg [23:0]  register_address_held;
    reg [31:0]  register_write_data_held;

    always @(posedge core_clock) begin
        core_reset_held <= core_reset;
        grid_slot_held <= grid_slot;
        reference_crossing_held <= reference_crossing;
        counter_set_held <= counter_set;
        resync_active_held <= resync_active;
        orbit_count_held <= orbit_count;
        accept_held <= accept;
        accept_count_held <= accept_count;
        commands_lost_held <= commands_lost;
        spy_trigger_held <= spy_trigger;
        run_held <= run;
        counter_clear_held <= counter_clear;
        lane_active_held <= lane_active;
        neighbor_read_delay_held <= neighbor_read_delay;
        output_delay_held <= output_delay;
        fast_command_word_held <= fast_command_word;
        fast_command_valid_held <= fast_command_valid;
        neighbor_payload_held <= neighbor_payload;
        search_pads_held <= search_pads;
        upper_border_held <= upper_border;
        lower_border_held <= lower_border;
        sorter_payload_held <= sorter_payload;
        register_request_held <= register_request;
        register_write_held <= register_write;
        register_address_held <= register_address;
        register_write_data_held <= register_write_data;
    end

    // SYSTEM INPUT REGISTERS
    reg         system_reset_held;
    reg         enable_held;
    reg         use_port_b_held;
    reg [47:0]  destination_mac_held;
    reg [31:0]  destination_ip_held;
    reg [15:0]  destination_port_held;
    reg         readout_a_ready_held;
    reg         readout_b_ready_held;

    always @(posedge system_clock) begin
        system_reset_held <= system_reset;
        enable_held <= enable;
        use_port_b_held <= use_port_b;
        destination_mac_held <= destination_mac;
        destination_ip_held <= destination_ip;
        destination_port_held <= destination_port;
        readout_a_ready_held <= readout_a_ready;
        readout_b_ready_held <= readout_b_ready;
    end

    // READOUT UNIT
    wire        unit_done;
    wire        unit_error;
    wire [31:0] unit_read_data;
    wire        event_valid;
    wire [31:0] event_data;
    wire        event_read;
    wire [7:0]  event_records;

    readout unit (
        .clock               (core_clock),
        .reset               (core_reset_held),
        .grid_slot           (grid_slot_held),
        .reference_crossing  (reference_crossing_held),
        .counter_set         (counter_set_held),
        .resync_active       (resync_active_held),
        .orbit_count         (orbit_count_held),
        .accept              (accept_held),
        .accept_count        (accept_count_held),
        .commands_lost       (commands_lost_held),
        .spy_trigger         (spy_trigger_held),
        .sorter_run          (run_held),
        .counter_clear       (counter_clear_held),
        .lane_active         (lane_active_held),
        .neighbor_read_delay (neighbor_read_delay_held),
        .output_delay        (output_delay_held),
        .fast_command_word   (fast_command_word_held),
        .fast_command_valid  (fast_command_valid_held),
        .neighbor_payload    (neighbor_payload_held),
        .search_pads         (search_pads_held),
        .upper_border        (upper_border_held),
        .lower_border        (lower_border_held),
        .sorter_payload      (sorter_payload_held),
        .register_request    (register_request_held),
        .register_write      (register_write_held),
        .register_address    (register_address_held),
        .register_write_data (register_write_data_held),
        .register_done       (unit_done),
        .register_error      (unit_error),
        .register_read_data  (unit_read_data),
        .system_clock        (system_clock),
        .system_reset        (system_reset_held),
        .event_valid         (event_valid),
        .event_data          (event_data),
        .event_read          (event_read),
        .event_records       (event_records)
    );

    // READOUT PACKER
    wire [7:0]  packer_data;
    wire        packer_last;
    wire        packer_a_valid;
    wire        packer_b_valid;
    wire [47:0] packer_mac;
    wire [31:0] packer_ip;
    wire [15:0] packer_port;
    wire [15:0] packer_length;
    wire [31:0] packer_datagrams;

    readout_packer packer (
        .clock            (system_clock),
        .reset            (system_reset_held),
        .enable           (enable_held),
        .use_port_b       (use_port_b_held),
        .destination_mac  (destination_mac_held),
        .destination_ip   (destination_ip_held),
        .destination_port (destination_port_held),
        .event_valid      (event_valid),
        .event_data       (event_data),
        .event_read       (event_read),
        .event_records    (event_records),
        .readout_data     (packer_data),
        .readout_last     (packer_last),
        .readout_a_valid  (packer_a_valid),
        .readout_a_ready  (readout_a_ready_held),
        .readout_b_valid  (packer_b_valid),
        .readout_b_ready  (readout_b_ready_held),
        .readout_mac      (packer_mac),
        .readout_ip       (packer_ip),
        .readout_port     (packer_port),
        .readout_length   (packer_length),
        .readout_datagrams(packer_datagrams)
    );

    // OUTPUT REGISTERS
    always @(posedge core_clock) begin
        register_done <= unit_done;
        register_error <= unit_error;
        register_read_data <= unit_read_data;
    end

    always @(posedge system_clock) begin
        readout_data <= packer_data;
        readout_last <= packer_last;
        readout_a_valid <= packer_a_valid;
        readout_b_valid <= packer_b_valid;
        readout_mac <= packer_mac;
        readout_ip <= packer_ip;
        readout_port <= packer_port;
        readout_length <= packer_length;
        readout_datagrams <= packer_datagrams;
    end

endmodule

`default_nettype wire
