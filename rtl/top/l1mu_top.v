// Quadrant trigger board top level.
`default_nettype none

module l1mu_top #(
    parameter [31:0] FIRMWARE_VERSION = 32'h0001_0000,
    parameter [3:0]  OUTPUT_DELAY_DEFAULT = 4'd0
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
    wire       crossing_lock;
    wire       crossing_lock_system;
    wire       system_lock;
    wire [1:0] slot;
    wire [1:0] slot_right;
    wire       grid_good;
    wire       right_grid_good;
    wire       power_up_reset;

    board_clocking clocks (
        .crossing_clock       (crossing_clock),
        .oscillator           (oscillator),
        .power_up_reset       (power_up_reset),
        .eclk_left            (eclk_left),
        .core_clock           (core_clock),
        .eclk_right           (eclk_right),
        .sclk_right           (sclk_right),
        .system_clock         (system_clock),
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

    clock_monitor monitor (
        .system_clock             (system_clock),
        .system_reset             (system_reset),
        .crossing_clock           (crossing_clock),
        .phy_a_rx_clock           (phy_a_rx_clock),
        .phy_b_rx_clock           (phy_b_rx_clock),
        .crossing_clock_frequency (crossing_clock_frequency),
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

    board_resets resets (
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
        .soft_reset           (soft_reset),
        .phy_a_rx_present     (phy_a_rx_present),
        .phy_b_rx_present     (phy_b_rx_present),
        .power_up_reset       (power_up_reset),
        .system_reset         (system_reset),
        .core_reset           (core_reset),
        .right_reset          (right_reset),
        .phy_a_rx_reset       (phy_a_rx_reset),
        .phy_b_rx_reset       (phy_b_rx_reset)
    );

    // CORE REGISTER OUTPUTS
    wire        run;
    wire        resync_request;
    wire        counter_clear;
    wire [11:0] orbit_length;
    wire [3:0]  output_delay;
    wire [2:0]  neighbor_read_delay;
    wire [29:0] lane_mask;
    wire [59:0] lane_read_slot;
    wire [29:0] relock;
    wire [15:0] eye_dwell;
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
    wire [1:0]  grid_slot;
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

    timing_unit timing (
        .clock                   (core_clock),
        .reset                   (core_reset),
        .slot                    (slot),
        .fast_command_slot       (lane_read_slot[59:58]),
        .fast_command_word       (fast_command_word),
        .fast_command_valid      (fast_command_valid),
        .fast_command_bc0_marker (fast_command_bc0_marker),
        .orbit_length            (orbit_length),
        .resync_request          (resync_request),
        .grid_slot               (grid_slot),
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
        .spy_trigger             (spy_trigger)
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
        .lane_locked             (lane_locked),
        .lane_active             (lane_active)
    );

    // TRIGGER PATH
    wire [39:0] sorter_payload;
    wire        sorter_bc0;
    wire        sorter_crossing_start;

    trigger_path trigger (
        .clock                 (core_clock),
        .crossing_start        (search_start),
        .run                   (run),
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

    // HOST REGISTER PORT
    // Tied idle until the Ethernet ports exist. The testbench forces these wires.
    wire        host_request;
    wire        host_write;
    wire [23:0] host_address;
    wire [31:0] host_write_data;

`ifdef SYNTHESIS
    // A constant host port would let synthesis fold every register and remove each unit that
    // the registers configure. Kept LUT4 cells drive the same zeros and hide them, so the
    // netlist holds the whole design.
    wire [57:0] host_idle;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 58; bit_index = bit_index + 1) begin : host_tie
            (* keep *) LUT4 #(
                .INIT (16'h0000)
            ) zero (
                .A (1'b0),
                .B (1'b0),
                .C (1'b0),
                .D (1'b0),
                .Z (host_idle[bit_index])
            );
        end
    endgenerate

    assign {host_request, host_write, host_address, host_write_data} = host_idle;

    // Kept LUT4 cells also read the reply, so the read paths behind it stay in the netlist.
    wire [35:0] host_reply = {2'b00, host_done, host_error, host_read_data};

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : host_sink
            (* keep *) LUT4 #(
                .INIT (16'h0000)
            ) sink (
                .A (host_reply[4 * bit_index]),
                .B (host_reply[4 * bit_index + 1]),
                .C (host_reply[4 * bit_index + 2]),
                .D (host_reply[4 * bit_index + 3]),
                .Z ()
            );
        end
    endgenerate
`else
    assign host_request = 1'b0;
    assign host_write = 1'b0;
    assign host_address = 24'd0;
    assign host_write_data = 32'd0;
`endif

    /* verilator lint_off UNUSEDSIGNAL */
    wire        host_done;
    wire        host_error;
    wire [31:0] host_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // REGISTER BUS
    wire        bridge_request;
    wire        bridge_write;
    wire [23:0] bridge_address;
    wire [31:0] bridge_write_data;
    wire        bridge_done;
    wire        bridge_error;
    wire [31:0] bridge_read_data;
    wire        core_ready;

    register_bus #(
        .FIRMWARE_VERSION (FIRMWARE_VERSION)
    ) bus (
        .clock                    (system_clock),
        .reset                    (system_reset),
        .host_a_request           (host_request),
        .host_a_write             (host_write),
        .host_a_address           (host_address),
        .host_a_write_data        (host_write_data),
        .host_a_done              (host_done),
        .host_a_error             (host_error),
        .host_a_read_data         (host_read_data),
        .host_b_request           (1'b0),
        .host_b_write             (1'b0),
        .host_b_address           (24'd0),
        .host_b_write_data        (32'd0),
        .host_b_done              (),
        .host_b_error             (),
        .host_b_read_data         (),
        .geographic_address       (geographic_address),
        .clock_status             ({right_grid_good, grid_good, crossing_clock_present, core_ready, system_lock, crossing_lock_system}),
        .crossing_clock_frequency (crossing_clock_frequency),
        .soft_reset               (soft_reset),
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
        .core_clock_good   (crossing_lock_system && crossing_clock_present),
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
    wire both_grids_core;

    level_synchronizer grid_sync (
        .clock        (core_clock),
        .level        (grid_good && right_grid_good),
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
        .running             (run),
        .grid_good           (both_grids_core),
        .counter_set         (counter_set),
        .resync_active       (resync_active),
        .lane_locked         (lane_locked),
        .lane_active         (lane_active),
        .crossing_counter    ({orbit_count[15:0], 4'd0, reference_crossing}),
        .accept_count        (accept_count),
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
        .momentum_read_data  (momentum_read_data)
    );

    // LEDS
    reg core_running;
    reg lane_down;

    always @(posedge core_clock) begin
        core_running <= !core_reset && run;
        lane_down <= !core_reset && !(&lane_locked);
    end

    assign led = {lane_down, core_running, system_lock, crossing_lock};

    // ETHERNET PORTS NOT BUILT
    // Both RGMII transmitters idle with the clock low, MDC low and MDIO released. The PHYs leave
    // reset with the system domain. Receive data, the MDIO input, the PHY receive resets, the
    // fast-command history inputs (accept, spy_trigger, orbit_count) and sorter_crossing_start
    // wait for the readout, spy and Ethernet units.
    reg phy_reset_n;

    always @(posedge system_clock or posedge power_up_reset) begin
        if (power_up_reset)
            phy_reset_n <= 1'b0;
        else
            phy_reset_n <= 1'b1;
    end

    assign phy_a_tx_clock = 1'b0;
    assign phy_a_tx_data = 4'd0;
    assign phy_a_tx_control = 1'b0;
    assign phy_a_mdc = 1'b0;
    assign phy_a_mdio = 1'bz;
    assign phy_a_reset_n = phy_reset_n;
    assign phy_b_tx_clock = 1'b0;
    assign phy_b_tx_data = 4'd0;
    assign phy_b_tx_control = 1'b0;
    assign phy_b_mdc = 1'b0;
    assign phy_b_mdio = 1'bz;
    assign phy_b_reset_n = phy_reset_n;

    /* verilator lint_off UNUSEDSIGNAL */
    wire not_built = ^{phy_a_rx_data, phy_a_rx_control, phy_a_mdio, phy_a_rx_reset,
                       phy_b_rx_data, phy_b_rx_control, phy_b_mdio, phy_b_rx_reset,
                       accept, spy_trigger, orbit_count[31:16], sorter_crossing_start, bc0_mismatches};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
