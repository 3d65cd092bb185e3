// Quadrant trigger board top level.
`default_nettype none

module l1mu_top #(
    parameter [31:0] FIRMWARE_VERSION = 32'h0001_0000,
    parameter [3:0]  OUTPUT_DELAY_DEFAULT = 4'd0,
    parameter integer MDIO_STARTUP_CYCLES = 2500000,   // 20 ms of PHY start-up, shortened in simulation
    parameter integer PHY_RESET_CYCLES = 1250000       // 10 ms of PHY reset, shortened in simulation
) (
    input  wire        crossing_clock,
    input  wire [23:0] frontend_lane,
    input  wire [4:0]  neighbor_lane,
    input  wire        fast_command_lane,
    output wire [4:0]  neighbor_out,
    output wire [3:0]  sorter_out,
    input  wire        oscillator,
    input  wire        board_reset_n,
    input  wire [4:0]  geographic_address,
    output wire [3:0]  led,
    input  wire        phy_a_rx_clock,
    input  wire [3:0]  phy_a_rx_data,
    input  wire        phy_a_rx_control,
    output wire        phy_a_tx_clock,
    output wire [3:0]  phy_a_tx_data,
    output wire        phy_a_tx_control,
    output wire        phy_a_mdc,
    inout  wire        phy_a_mdio,
    output wire        phy_a_reset_n,
    input  wire        phy_b_rx_clock,
    input  wire [3:0]  phy_b_rx_data,
    input  wire        phy_b_rx_control,
    output wire        phy_b_tx_clock,
    output wire [3:0]  phy_b_tx_data,
    output wire        phy_b_tx_control,
    output wire        phy_b_mdc,
    inout  wire        phy_b_mdio,
    output wire        phy_b_reset_n
);

    // CLOCKS
    wire       eclk_left;
    wire       core_clock;
    wire       eclk_right;
    wire       sclk_right;
    wire       system_clock;
    wire       system_clock_shifted;
    wire       crossing_lock;
    wire       crossing_lock_system;
    wire       system_lock;
    wire [1:0] slot;
    wire [1:0] slot_right;
    wire       grid_good;
    wire       right_grid_good;
    wire       power_up_reset;

    wire       clock_scan;
    wire       grid_rearm;
    wire       restart_dividers;
    wire       phase_start;
    wire [7:0] phase_steps;
    wire [7:0] phase_offset;
    wire       phase_busy;

    board_clocking clocks (
        .crossing_clock       (crossing_clock),
        .oscillator           (oscillator),
        .power_up_reset       (power_up_reset),
        .scan                 (clock_scan),
        .rearm                (grid_rearm),
        .restart              (restart_dividers),
        .phase_start          (phase_start),
        .phase_steps          (phase_steps),
        .phase_offset         (phase_offset),
        .phase_busy           (phase_busy),
        .eclk_left            (eclk_left),
        .core_clock           (core_clock),
        .eclk_right           (eclk_right),
        .sclk_right           (sclk_right),
        .system_clock         (system_clock),
        .system_clock_shifted (system_clock_shifted),
        .crossing_lock        (crossing_lock),
        .crossing_lock_system (crossing_lock_system),
        .system_lock          (system_lock),
        .slot                 (slot),
        .slot_right           (slot_right),
        .grid_good            (grid_good),
        .right_grid_good      (right_grid_good)
    );

    // CLOCK MONITOR
    wire        system_reset;
    wire [31:0] crossing_clock_frequency;
    wire        crossing_clock_present;
    wire        phy_a_rx_present;
    wire        phy_b_rx_present;
    wire        clock_guard_off;
    wire        guard_tripped;

    clock_monitor monitor (
        .system_clock             (system_clock),
        .system_reset             (system_reset),
        .power_up_reset           (power_up_reset),
        .crossing_clock           (crossing_clock),
        .phy_a_rx_clock           (phy_a_rx_clock),
        .phy_b_rx_clock           (phy_b_rx_clock),
        .guard_off                (clock_guard_off),
        .crossing_clock_frequency (crossing_clock_frequency),
        .guard_tripped            (guard_tripped),
        .crossing_clock_present   (crossing_clock_present),
        .phy_a_rx_present         (phy_a_rx_present),
        .phy_b_rx_present         (phy_b_rx_present)
    );

    // RESETS
    wire [3:0] soft_reset;
    wire       core_reset;
    wire       right_reset;
    wire       phy_a_rx_reset;
    wire       phy_b_rx_reset;
    wire       phy_reset_n;
    wire       management_reset;

    board_resets #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) resets (
        .system_clock         (system_clock),
        .core_clock           (core_clock),
        .sclk_right           (sclk_right),
        .phy_a_rx_clock       (phy_a_rx_clock),
        .phy_b_rx_clock       (phy_b_rx_clock),
        .board_reset_n        (board_reset_n),
        .system_lock          (system_lock),
        .crossing_lock_system (crossing_lock_system),
        .grid_good            (grid_good),
        .right_grid_good      (right_grid_good),
        .guard_tripped        (guard_tripped),
        .soft_reset           (soft_reset),
        .phy_a_rx_present     (phy_a_rx_present),
        .phy_b_rx_present     (phy_b_rx_present),
        .power_up_reset       (power_up_reset),
        .system_reset         (system_reset),
        .core_reset           (core_reset),
        .right_reset          (right_reset),
        .phy_a_rx_reset       (phy_a_rx_reset),
        .phy_b_rx_reset       (phy_b_rx_reset),
        .phy_reset_n          (phy_reset_n),
        .management_reset     (management_reset)
    );

    // CORE REGISTER OUTPUTS
    wire        run;
    wire        search_charge_windows;
    wire        resync_request;
    wire        counter_clear;
    wire [11:0] orbit_length;
    wire [3:0]  output_delay;
    wire [2:0]  neighbor_read_delay;
    wire [29:0] lane_mask;
    wire [59:0] lane_read_slot;
    wire [29:0] relock;
    wire [15:0] eye_dwell;
    wire [11:0] lane_error_limit;
    wire [4:0]  lane_select;
    wire [2:0]  lane_register;
    wire [31:0] lane_read_data;
    wire        window_write;
    wire [5:0]  window_seed;
    wire [45:0] window_entry;
    wire        momentum_write;
    wire [2:0]  momentum_slice;
    wire [12:0] momentum_address;
    wire [8:0]  momentum_data;
    wire        momentum_read;
    wire        momentum_read_valid;
    wire [8:0]  momentum_read_data;

    // TIMING
    wire [9:0]  fast_command_word;
    wire        fast_command_valid;
    wire        fast_command_bc0_marker;
    wire        fast_command_failed;
    wire        fast_command_past_limit;
    wire [1:0]  grid_slot;
    wire [1:0]  grid_slot_next;
    wire        search_start;
    wire [1:0]  neighbor_load_slot;
    wire [1:0]  sorter_load_slot;
    wire [11:0] reference_crossing;
    wire        counter_set;
    wire        resync;
    wire        resync_active;
    wire [31:0] orbit_count;
    wire [31:0] accept_count;
    wire [15:0] bc0_mismatches;
    wire        accept;
    wire        spy_trigger;
    wire [15:0] dropped_commands;
    wire [15:0] inactive_crossings;
    wire        commands_lost;

    timing_unit timing (
        .clock                   (core_clock),
        .reset                   (core_reset),
        .slot                    (slot),
        .fast_command_slot       (lane_read_slot[59:58]),
        .fast_command_word       (fast_command_word),
        .fast_command_valid      (fast_command_valid),
        .fast_command_bc0_marker (fast_command_bc0_marker),
        .fast_command_failed     (fast_command_failed),
        .orbit_length            (orbit_length),
        .resync_request          (resync_request),
        .counter_clear           (counter_clear),
        .grid_slot               (grid_slot),
        .grid_slot_next          (grid_slot_next),
        .search_start            (search_start),
        .neighbor_load_slot      (neighbor_load_slot),
        .sorter_load_slot        (sorter_load_slot),
        .reference_crossing      (reference_crossing),
        .counter_set             (counter_set),
        .resync                  (resync),
        .resync_active           (resync_active),
        .orbit_count             (orbit_count),
        .accept_count            (accept_count),
        .bc0_mismatches          (bc0_mismatches),
        .accept                  (accept),
        .spy_trigger             (spy_trigger),
        .dropped_commands        (dropped_commands),
        .inactive_crossings      (inactive_crossings),
        .commands_lost           (commands_lost)
    );

    // LANE RECEIVERS
    wire [239:0] early_pads;
    wire         early_bc0;
    wire [239:0] search_pads;
    wire [29:0]  upper_border;
    wire [19:0]  lower_border;
    wire         search_bc0;
    wire [29:0]  lane_locked;
    wire [29:0]  lane_active;

    lane_receivers receivers (
        .core_clock              (core_clock),
        .core_reset              (core_reset),
        .eclk_left               (eclk_left),
        .eclk_right              (eclk_right),
        .sclk_right              (sclk_right),
        .right_reset             (right_reset),
        .frontend_lane           (frontend_lane),
        .neighbor_lane           (neighbor_lane),
        .fast_command_lane       (fast_command_lane),
        .slot                    (slot),
        .grid_slot               (grid_slot),
        .grid_slot_next          (grid_slot_next),
        .slot_right              (slot_right),
        .reference_crossing      (reference_crossing),
        .counter_set             (counter_set),
        .resync                  (resync),
        .orbit_length            (orbit_length),
        .lane_mask               (lane_mask),
        .read_slot               (lane_read_slot),
        .relock                  (relock),
        .eye_dwell               (eye_dwell),
        .neighbor_read_delay     (neighbor_read_delay),
        .lane_error_limit        (lane_error_limit),
        .run                     (run),
        .counter_clear           (counter_clear),
        .lane_select             (lane_select),
        .lane_register           (lane_register),
        .lane_read_data          (lane_read_data),
        .early_pads              (early_pads),
        .early_bc0               (early_bc0),
        .search_pads             (search_pads),
        .upper_border            (upper_border),
        .lower_border            (lower_border),
        .search_bc0              (search_bc0),
        .fast_command_word       (fast_command_word),
        .fast_command_valid      (fast_command_valid),
        .fast_command_bc0_marker (fast_command_bc0_marker),
        .fast_command_failed     (fast_command_failed),
        .fast_command_past_limit (fast_command_past_limit),
        .lane_locked             (lane_locked),
        .lane_active             (lane_active)
    );

    // TRIGGER PATH
    wire [39:0] sorter_payload;
    wire        sorter_bc0;
    wire        sorter_run;
    wire        sorter_crossing_start;

    trigger_path trigger (
        .clock                 (core_clock),
        .crossing_start        (search_start),
        .run                   (run),
        .charge_windows        (search_charge_windows),
        .early_pads            (early_pads),
        .early_bc0             (early_bc0),
        .search_pads           (search_pads),
        .upper_border          (upper_border),
        .lower_border          (lower_border),
        .search_bc0            (search_bc0),
        .window_write          (window_write),
        .window_seed           (window_seed),
        .window_entry          (window_entry),
        .momentum_write        (momentum_write),
        .momentum_slice        (momentum_slice),
        .momentum_address      (momentum_address),
        .momentum_data         (momentum_data),
        .momentum_read         (momentum_read),
        .momentum_read_valid   (momentum_read_valid),
        .momentum_read_data    (momentum_read_data),
        .output_delay          (output_delay),
        .neighbor_payload      (),
        .neighbor_bc0          (),
        .sorter_payload        (sorter_payload),
        .sorter_bc0            (sorter_bc0),
        .sorter_run            (sorter_run),
        .sorter_crossing_start (sorter_crossing_start)
    );

    // BORDER WORDS
    // The transmitters hold the border words in their own registers next to the gearboxes, so they
    // take them straight from the early tap. The trigger path's border register would add a cycle
    // to the six transmit cycles and leave the neighbor's search crossing 2 UI short.
    wire [49:0] neighbor_payload;

    border_select border (
        .pads    (early_pads),
        .payload (neighbor_payload)
    );

    // LANE TRANSMITTERS
    // Payload is zero while a resync is in progress. Frame, parity and BC0 markers still run, so
    // the far ends stay locked.
    lane_transmitters transmitters (
        .core_clock         (core_clock),
        .core_reset         (core_reset),
        .slot               (slot),
        .neighbor_load_slot (neighbor_load_slot),
        .sorter_load_slot   (sorter_load_slot),
        .quiet              (resync_active),
        .eclk_right         (eclk_right),
        .sclk_right         (sclk_right),
        .right_reset        (right_reset),
        .slot_right         (slot_right),
        .neighbor_payload   (neighbor_payload),
        .neighbor_bc0       (early_bc0),
        .sorter_payload     (sorter_payload),
        .sorter_bc0         (sorter_bc0),
        .neighbor_out       (neighbor_out),
        .sorter_out         (sorter_out)
    );

    // GEOGRAPHIC ADDRESS
    wire [4:0] geographic_address_system;

    level_synchronizer #(.WIDTH(5)) address_sync (
        .clock        (system_clock),
        .level        (geographic_address),
        .synchronized (geographic_address_system)
    );

    // REGISTER BUS
    wire        host_a_claim;
    wire        host_a_granted;
    wire        host_a_request;
    wire        host_a_write;
    wire [23:0] host_a_address;
    wire [31:0] host_a_write_data;
    wire        host_a_done;
    wire        host_a_error;
    wire [31:0] host_a_read_data;
    wire        host_b_claim;
    wire        host_b_granted;
    wire        host_b_request;
    wire        host_b_write;
    wire [23:0] host_b_address;
    wire [31:0] host_b_write_data;
    wire        host_b_done;
    wire        host_b_error;
    wire [31:0] host_b_read_data;

    wire        bridge_request;
    wire        bridge_write;
    wire [23:0] bridge_address;
    wire [31:0] bridge_write_data;
    wire        bridge_done;
    wire        bridge_error;
    wire [31:0] bridge_read_data;
    wire        core_ready;

    wire [1:0]  readout_control;
    wire [31:0] readout_destination;
    wire [15:0] readout_port;
    wire [47:0] readout_mac;
    wire [31:0] readout_datagrams;

    wire        port_a_override;
    wire [47:0] port_a_mac;
    wire [31:0] port_a_ip;
    wire        port_a_configured;
    wire [31:0] port_a_frames_received;
    wire [31:0] port_a_frames_dropped;
    wire [31:0] port_a_bursts_unframed;
    wire [31:0] port_a_packets_ignored;
    wire [31:0] port_a_frames_sent;
    wire        port_a_mdio_start;
    wire [26:0] port_a_mdio_command;
    wire        port_a_mdio_busy;
    wire [15:0] port_a_mdio_read_data;
    wire        port_a_delay_start;
    wire [7:0]  port_a_delay_target;
    wire [7:0]  port_a_delay;
    wire        port_a_delay_busy;

    wire        port_b_override;
    wire [47:0] port_b_mac;
    wire [31:0] port_b_ip;
    wire        port_b_configured;
    wire [31:0] port_b_frames_received;
    wire [31:0] port_b_frames_dropped;
    wire [31:0] port_b_bursts_unframed;
    wire [31:0] port_b_packets_ignored;
    wire [31:0] port_b_frames_sent;
    wire        port_b_mdio_start;
    wire [26:0] port_b_mdio_command;
    wire        port_b_mdio_busy;
    wire [15:0] port_b_mdio_read_data;
    wire        port_b_delay_start;
    wire [7:0]  port_b_delay_target;
    wire [7:0]  port_b_delay;
    wire        port_b_delay_busy;

    register_bus #(
        .FIRMWARE_VERSION (FIRMWARE_VERSION)
    ) bus (
        .clock                    (system_clock),
        .reset                    (system_reset),
        .power_up_reset           (power_up_reset),
        .host_a_claim             (host_a_claim),
        .host_a_granted           (host_a_granted),
        .host_a_request           (host_a_request),
        .host_a_write             (host_a_write),
        .host_a_address           (host_a_address),
        .host_a_write_data        (host_a_write_data),
        .host_a_done              (host_a_done),
        .host_a_error             (host_a_error),
        .host_a_read_data         (host_a_read_data),
        .host_b_claim             (host_b_claim),
        .host_b_granted           (host_b_granted),
        .host_b_request           (host_b_request),
        .host_b_write             (host_b_write),
        .host_b_address           (host_b_address),
        .host_b_write_data        (host_b_write_data),
        .host_b_done              (host_b_done),
        .host_b_error             (host_b_error),
        .host_b_read_data         (host_b_read_data),
        .geographic_address       (geographic_address_system),
        .clock_status             ({guard_tripped, right_grid_good, grid_good, crossing_clock_present, core_ready, system_lock,
                                    crossing_lock_system}),
        .crossing_clock_frequency (crossing_clock_frequency),
        .clock_guard_off          (clock_guard_off),
        .soft_reset               (soft_reset),
        .clock_scan               (clock_scan),
        .grid_rearm               (grid_rearm),
        .restart_dividers         (restart_dividers),
        .phase_start              (phase_start),
        .phase_steps              (phase_steps),
        .phase_offset             (phase_offset),
        .phase_busy               (phase_busy),
        .readout_control          (readout_control),
        .readout_destination      (readout_destination),
        .readout_port             (readout_port),
        .readout_mac              (readout_mac),
        .readout_datagrams        (readout_datagrams),
        .port_a_override          (port_a_override),
        .port_a_mac               (port_a_mac),
        .port_a_ip                (port_a_ip),
        .port_a_status            ({port_a_configured, phy_a_rx_present}),
        .port_a_frames_received   (port_a_frames_received),
        .port_a_frames_dropped    (port_a_frames_dropped),
        .port_a_bursts_unframed   (port_a_bursts_unframed),
        .port_a_packets_ignored   (port_a_packets_ignored),
        .port_a_frames_sent       (port_a_frames_sent),
        .port_a_mdio_start        (port_a_mdio_start),
        .port_a_mdio_command      (port_a_mdio_command),
        .port_a_mdio_busy         (port_a_mdio_busy),
        .port_a_mdio_read_data    (port_a_mdio_read_data),
        .port_a_delay_start       (port_a_delay_start),
        .port_a_delay_target      (port_a_delay_target),
        .port_a_delay             (port_a_delay),
        .port_a_delay_busy        (port_a_delay_busy),
        .port_b_override          (port_b_override),
        .port_b_mac               (port_b_mac),
        .port_b_ip                (port_b_ip),
        .port_b_status            ({port_b_configured, phy_b_rx_present}),
        .port_b_frames_received   (port_b_frames_received),
        .port_b_frames_dropped    (port_b_frames_dropped),
        .port_b_bursts_unframed   (port_b_bursts_unframed),
        .port_b_packets_ignored   (port_b_packets_ignored),
        .port_b_frames_sent       (port_b_frames_sent),
        .port_b_mdio_start        (port_b_mdio_start),
        .port_b_mdio_command      (port_b_mdio_command),
        .port_b_mdio_busy         (port_b_mdio_busy),
        .port_b_mdio_read_data    (port_b_mdio_read_data),
        .port_b_delay_start       (port_b_delay_start),
        .port_b_delay_target      (port_b_delay_target),
        .port_b_delay             (port_b_delay),
        .port_b_delay_busy        (port_b_delay_busy),
        .bridge_request           (bridge_request),
        .bridge_write             (bridge_write),
        .bridge_address           (bridge_address),
        .bridge_write_data        (bridge_write_data),
        .bridge_done              (bridge_done),
        .bridge_error             (bridge_error),
        .bridge_read_data         (bridge_read_data)
    );

    // CORE BRIDGE
    wire        core_request;
    wire        core_write;
    wire [23:0] core_address;
    wire [31:0] core_write_data;
    wire        core_done;
    wire        core_error;
    wire [31:0] core_read_data;

    core_bridge bridge (
        .system_clock      (system_clock),
        .system_reset      (system_reset),
        .system_request    (bridge_request),
        .system_write      (bridge_write),
        .system_address    (bridge_address),
        .system_write_data (bridge_write_data),
        .system_done       (bridge_done),
        .system_error      (bridge_error),
        .system_read_data  (bridge_read_data),
        .core_ready_system (core_ready),
        .core_clock_good   (crossing_lock_system && crossing_clock_present && !guard_tripped),
        .core_clock        (core_clock),
        .core_reset        (core_reset),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_write_data   (core_write_data),
        .core_done         (core_done),
        .core_error        (core_error),
        .core_read_data    (core_read_data)
    );

    // CORE REGISTERS
    wire        both_grids_core;
    wire        readout_register_request;
    wire        readout_register_write;
    wire [23:0] readout_register_address;
    wire [31:0] readout_register_write_data;
    wire        readout_register_done;
    wire        readout_register_error;
    wire [31:0] readout_register_read_data;

    // Both verdicts are combined in a system register first, because a gate in front of the
    // synchronizer could pass a glitch when one verdict rises as the other falls.
    reg both_grids_good;

    always @(posedge system_clock)
        both_grids_good <= grid_good && right_grid_good;

    level_synchronizer grid_sync (
        .clock        (core_clock),
        .level        (both_grids_good),
        .synchronized (both_grids_core)
    );

    core_registers #(
        .OUTPUT_DELAY_DEFAULT (OUTPUT_DELAY_DEFAULT),
        .LANE_READ_LATENCY    (3)
    ) registers (
        .clock               (core_clock),
        .reset               (core_reset),
        .core_request        (core_request),
        .core_write          (core_write),
        .core_address        (core_address),
        .core_write_data     (core_write_data),
        .core_done           (core_done),
        .core_error          (core_error),
        .core_read_data      (core_read_data),
        .run                 (run),
        .resync_request      (resync_request),
        .counter_clear       (counter_clear),
        .orbit_length        (orbit_length),
        .output_delay        (output_delay),
        .neighbor_read_delay (neighbor_read_delay),
        .eye_dwell           (eye_dwell),
        .lane_mask           (lane_mask),
        .read_slot           (lane_read_slot),
        .relock              (relock),
        .charge_windows      (search_charge_windows),
        .lane_error_limit    (lane_error_limit),
        .running             (run),
        .grid_good           (both_grids_core),
        .counter_set         (counter_set),
        .resync_active       (resync_active),
        .lane_locked         (lane_locked),
        .lane_active         (lane_active),
        .crossing_counter    ({orbit_count[15:0], 4'd0, reference_crossing}),
        .accept_count        (accept_count),
        .command_lane_limit  (fast_command_past_limit),
        .command_errors      ({inactive_crossings, dropped_commands}),
        .lane_select         (lane_select),
        .lane_register       (lane_register),
        .lane_read_data      (lane_read_data),
        .window_write        (window_write),
        .window_seed         (window_seed),
        .window_entry        (window_entry),
        .momentum_write      (momentum_write),
        .momentum_slice      (momentum_slice),
        .momentum_address    (momentum_address),
        .momentum_data       (momentum_data),
        .momentum_read       (momentum_read),
        .momentum_read_valid (momentum_read_valid),
        .momentum_read_data  (momentum_read_data),
        .readout_request     (readout_register_request),
        .readout_write       (readout_register_write),
        .readout_address     (readout_register_address),
        .readout_write_data  (readout_register_write_data),
        .readout_done        (readout_register_done),
        .readout_error       (readout_register_error),
        .readout_read_data   (readout_register_read_data)
    );

    // LATENCY PIPELINE, ACCEPT READOUT AND SPY MEMORY
    wire        event_valid;
    wire [31:0] event_data;
    wire        event_read;
    wire [7:0]  event_records;

    readout readout (
        .clock               (core_clock),
        .reset               (core_reset),
        .grid_slot           (grid_slot),
        .reference_crossing  (reference_crossing),
        .counter_set         (counter_set),
        .resync_active       (resync_active),
        .orbit_count         (orbit_count),
        .accept              (accept),
        .accept_count        (accept_count),
        .commands_lost       (commands_lost),
        .spy_trigger         (spy_trigger),
        .sorter_run          (sorter_run),
        .counter_clear       (counter_clear),
        .lane_active         (lane_active),
        .neighbor_read_delay (neighbor_read_delay),
        .output_delay        (output_delay),
        .fast_command_word   (fast_command_word),
        .fast_command_valid  (fast_command_valid),
        .neighbor_payload    (neighbor_payload),
        .search_pads         (search_pads),
        .upper_border        (upper_border),
        .lower_border        (lower_border),
        .sorter_payload      (sorter_payload),
        .register_request    (readout_register_request),
        .register_write      (readout_register_write),
        .register_address    (readout_register_address),
        .register_write_data (readout_register_write_data),
        .register_done       (readout_register_done),
        .register_error      (readout_register_error),
        .register_read_data  (readout_register_read_data),
        .system_clock        (system_clock),
        .system_reset        (system_reset),
        .event_valid         (event_valid),
        .event_data          (event_data),
        .event_read          (event_read),
        .event_records       (event_records)
    );

    // READOUT PACKER
    wire [7:0]  readout_stream_data;
    wire        readout_stream_last;
    wire        readout_a_valid;
    wire        readout_a_ready;
    wire        readout_b_valid;
    wire        readout_b_ready;
    wire [47:0] readout_stream_mac;
    wire [31:0] readout_stream_ip;
    wire [15:0] readout_stream_port;
    wire [15:0] readout_stream_length;

    readout_packer packer (
        .clock            (system_clock),
        .reset            (system_reset),
        .enable           (readout_control[0]),
        .use_port_b       (readout_control[1]),
        .destination_mac  (readout_mac),
        .destination_ip   (readout_destination),
        .destination_port (readout_port),
        .event_valid      (event_valid),
        .event_data       (event_data),
        .event_read       (event_read),
        .event_records    (event_records),
        .readout_data     (readout_stream_data),
        .readout_last     (readout_stream_last),
        .readout_a_valid  (readout_a_valid),
        .readout_a_ready  (readout_a_ready),
        .readout_b_valid  (readout_b_valid),
        .readout_b_ready  (readout_b_ready),
        .readout_mac      (readout_stream_mac),
        .readout_ip       (readout_stream_ip),
        .readout_port     (readout_stream_port),
        .readout_length   (readout_stream_length),
        .readout_datagrams(readout_datagrams)
    );

    // ETHERNET PORTS
    wire phy_a_mdio_out;
    wire phy_a_mdio_enable;
    wire phy_b_mdio_out;
    wire phy_b_mdio_enable;

    ethernet_port #(
        .PORT                (1'b0),
        .MDIO_STARTUP_CYCLES (MDIO_STARTUP_CYCLES)
    ) port_a (
        .rgmii_rx_clock       (phy_a_rx_clock),
        .rgmii_rx_data        (phy_a_rx_data),
        .rgmii_rx_control     (phy_a_rx_control),
        .rgmii_tx_clock       (phy_a_tx_clock),
        .rgmii_tx_data        (phy_a_tx_data),
        .rgmii_tx_control     (phy_a_tx_control),
        .mdc                  (phy_a_mdc),
        .mdio_out             (phy_a_mdio_out),
        .mdio_enable          (phy_a_mdio_enable),
        .mdio_in              (phy_a_mdio),
        .rx_reset             (phy_a_rx_reset),
        .system_clock         (system_clock),
        .system_clock_shifted (system_clock_shifted),
        .system_reset         (system_reset),
        .power_up_reset       (power_up_reset),
        .management_reset     (management_reset),
        .geographic_address   (geographic_address_system),
        .address_override     (port_a_override),
        .override_mac         (port_a_mac),
        .override_ip          (port_a_ip),
        .host_claim           (host_a_claim),
        .host_granted         (host_a_granted),
        .host_request         (host_a_request),
        .host_write           (host_a_write),
        .host_address         (host_a_address),
        .host_write_data      (host_a_write_data),
        .host_done            (host_a_done),
        .host_error           (host_a_error),
        .host_read_data       (host_a_read_data),
        .readout_data         (readout_stream_data),
        .readout_valid        (readout_a_valid),
        .readout_last         (readout_stream_last),
        .readout_ready        (readout_a_ready),
        .readout_mac          (readout_stream_mac),
        .readout_ip           (readout_stream_ip),
        .readout_port         (readout_stream_port),
        .readout_length       (readout_stream_length),
        .frames_received      (port_a_frames_received),
        .frames_dropped       (port_a_frames_dropped),
        .bursts_unframed      (port_a_bursts_unframed),
        .packets_ignored      (port_a_packets_ignored),
        .frames_sent          (port_a_frames_sent),
        .phy_configured       (port_a_configured),
        .mdio_start           (port_a_mdio_start),
        .mdio_command         (port_a_mdio_command),
        .mdio_busy            (port_a_mdio_busy),
        .mdio_read_data       (port_a_mdio_read_data),
        .receive_delay_start  (port_a_delay_start),
        .receive_delay_target (port_a_delay_target),
        .receive_delay        (port_a_delay),
        .receive_delay_busy   (port_a_delay_busy)
    );

    ethernet_port #(
        .PORT                (1'b1),
        .MDIO_STARTUP_CYCLES (MDIO_STARTUP_CYCLES)
    ) port_b (
        .rgmii_rx_clock       (phy_b_rx_clock),
        .rgmii_rx_data        (phy_b_rx_data),
        .rgmii_rx_control     (phy_b_rx_control),
        .rgmii_tx_clock       (phy_b_tx_clock),
        .rgmii_tx_data        (phy_b_tx_data),
        .rgmii_tx_control     (phy_b_tx_control),
        .mdc                  (phy_b_mdc),
        .mdio_out             (phy_b_mdio_out),
        .mdio_enable          (phy_b_mdio_enable),
        .mdio_in              (phy_b_mdio),
        .rx_reset             (phy_b_rx_reset),
        .system_clock         (system_clock),
        .system_clock_shifted (system_clock_shifted),
        .system_reset         (system_reset),
        .power_up_reset       (power_up_reset),
        .management_reset     (management_reset),
        .geographic_address   (geographic_address_system),
        .address_override     (port_b_override),
        .override_mac         (port_b_mac),
        .override_ip          (port_b_ip),
        .host_claim           (host_b_claim),
        .host_granted         (host_b_granted),
        .host_request         (host_b_request),
        .host_write           (host_b_write),
        .host_address         (host_b_address),
        .host_write_data      (host_b_write_data),
        .host_done            (host_b_done),
        .host_error           (host_b_error),
        .host_read_data       (host_b_read_data),
        .readout_data         (readout_stream_data),
        .readout_valid        (readout_b_valid),
        .readout_last         (readout_stream_last),
        .readout_ready        (readout_b_ready),
        .readout_mac          (readout_stream_mac),
        .readout_ip           (readout_stream_ip),
        .readout_port         (readout_stream_port),
        .readout_length       (readout_stream_length),
        .frames_received      (port_b_frames_received),
        .frames_dropped       (port_b_frames_dropped),
        .bursts_unframed      (port_b_bursts_unframed),
        .packets_ignored      (port_b_packets_ignored),
        .frames_sent          (port_b_frames_sent),
        .phy_configured       (port_b_configured),
        .mdio_start           (port_b_mdio_start),
        .mdio_command         (port_b_mdio_command),
        .mdio_busy            (port_b_mdio_busy),
        .mdio_read_data       (port_b_mdio_read_data),
        .receive_delay_start  (port_b_delay_start),
        .receive_delay_target (port_b_delay_target),
        .receive_delay        (port_b_delay),
        .receive_delay_busy   (port_b_delay_busy)
    );

    assign phy_a_mdio = phy_a_mdio_enable ? phy_a_mdio_out : 1'bz;
    assign phy_b_mdio = phy_b_mdio_enable ? phy_b_mdio_out : 1'bz;

    // LEDS
    // The core lights are registers on the core clock, which stops with the crossing clock. The
    // system side's core-ready flag therefore gates them, so both go dark while the core is lost.
    reg core_running;
    reg lane_down;

    always @(posedge core_clock) begin
        core_running <= !core_reset && run;
        lane_down <= !core_reset && !(&lane_locked);
    end

    reg core_lights;

    always @(posedge system_clock)
        core_lights <= core_ready;

    assign led = {lane_down && core_lights, core_running && core_lights, system_lock, crossing_lock};

    // PHY RESETS
    assign phy_a_reset_n = phy_reset_n;
    assign phy_b_reset_n = phy_reset_n;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ^{sorter_crossing_start, bc0_mismatches};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
