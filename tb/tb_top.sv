`timescale 1ps/1ps

`ifndef SYSTEM_CLOCK
`define SYSTEM_CLOCK dut.system_clock
`endif

`ifndef CROSSING_PLL
`define CROSSING_PLL dut.clocks.crossing_pll
`endif

module tb_top;

    // DPI
    import "DPI-C" function int bench_open(input string case_path, input string mode, input string overrides);
    import "DPI-C" function int bench_integer(input string key, input int fallback);
    import "DPI-C" function real bench_real(input string key, input real fallback);
    import "DPI-C" function int bench_orbit();
    import "DPI-C" function int bench_run_crossings();
    import "DPI-C" function int bench_lane_disturbed(input int lane);
    import "DPI-C" function int bench_lane_stopped(input int lane);
    import "DPI-C" function longint bench_next_time();
    import "DPI-C" function int bench_apply(input longint now);
    import "DPI-C" function int bench_crossing(input longint now);
    import "DPI-C" function void bench_lane_action(input int code, input int lane, input real value);
    import "DPI-C" function void bench_lane_hold(input int lane, input int level, input int words);
    import "DPI-C" function int bench_fast_command(input int bits);
    import "DPI-C" function void bench_accepts(input longint start, input longint finish, output int minimum, output int maximum);
    import "DPI-C" function void bench_clock_stop(input int crossings);
    import "DPI-C" function void bench_clock_stop_after(input int crossings, input int after, input longint now);
    import "DPI-C" function void bench_output(input longint now, input int pins);
    import "DPI-C" function int bench_event_count();
    import "DPI-C" function int bench_event_crossing(input int index);
    import "DPI-C" function int bench_event_action(input int index);
    import "DPI-C" function int bench_event_line(input int index);
    import "DPI-C" function int bench_event_arguments(input int index);
    import "DPI-C" function longint bench_event_argument(input int index, input int position);
    import "DPI-C" function string bench_event_text(input int index, input int position);
    import "DPI-C" function real bench_event_real(input int index, input int position);
    import "DPI-C" function int bench_table_count();
    import "DPI-C" function int bench_table_address(input int index);
    import "DPI-C" function int bench_table_data(input int index);
    import "DPI-C" function int bench_table_read(input int address);
    import "DPI-C" function void bench_table_write(input int address, input int data, input longint start, input longint finish);
    import "DPI-C" function void bench_observe(input int kind, input longint start, input longint finish, input longint value);
    import "DPI-C" function void bench_compare(input int on, input longint now);
    import "DPI-C" function void bench_set_read_slot(input int slot);
    import "DPI-C" function void bench_set_neighbor_read_delay(input int crossings);
    import "DPI-C" function void bench_run_started(input int crossing);
    import "DPI-C" function void bench_fail(input string check, input string message);
    import "DPI-C" function void bench_note(input string message);
    import "DPI-C" function int bench_finish(input longint now);
    import "DPI-C" function longint bench_phy_next_time(input int port);
    import "DPI-C" function int bench_phy_apply(input int port, input longint now);
    import "DPI-C" function void bench_phy_transmit(input int port, input longint now, input int data, input int control);
    import "DPI-C" function void bench_phy_edge(input int port, input longint now, input int level);
    import "DPI-C" function void bench_phy_reset(input int port, input longint now, input int level);
    import "DPI-C" function void bench_phy_stop(input int port, input longint now, input longint duration, input int cut);
    import "DPI-C" function void bench_phy_fault(input int index, input longint now);
    import "DPI-C" function int bench_mdio_rise(input int port, input longint now, input int level);
    import "DPI-C" function void bench_mdio_fall(input int port, input longint now);
    import "DPI-C" function void bench_mdio_change(input int port, input longint now, input int level);
    import "DPI-C" function void bench_host_session(input longint now);
    import "DPI-C" function int bench_host_session_open(input longint now);
    import "DPI-C" function int bench_host_transfer(input int port, input int opcode, input int address, input int count, input int data);
    import "DPI-C" function int bench_host_table_blocks();
    import "DPI-C" function int bench_host_table_block(input int port, input int block);
    import "DPI-C" function int bench_host_poll(input int port, input int handle, input longint now);
    import "DPI-C" function int bench_host_status(input int port, input int handle);
    import "DPI-C" function int bench_host_completed(input int port, input int handle);
    import "DPI-C" function int bench_host_word(input int port, input int handle, input int index);
    import "DPI-C" function longint bench_host_start_time(input int port, input int handle);
    import "DPI-C" function longint bench_host_end_time(input int port, input int handle);
    import "DPI-C" function void bench_scenario(input string name, input int port, input longint now);
    import "DPI-C" function int bench_scenario_running(input longint now);
    import "DPI-C" function void bench_traffic(input int port, input int on);
    import "DPI-C" function int bench_readout_setting(input int index);
    import "DPI-C" function void bench_readout_restart(input longint now);
    import "DPI-C" function void bench_resync_at(input longint now);
    import "DPI-C" function int bench_fast_command_at(input int bits, input int position);
    import "DPI-C" function void bench_markers(input int on, input longint now);
    import "DPI-C" function void bench_resync_seen(input longint now, input int position, input int slot);
    import "DPI-C" function int bench_resyncs_seen();
    import "DPI-C" function longint bench_resync_seen_time(input int index);
    import "DPI-C" function int bench_resync_seen_position(input int index);
    import "DPI-C" function longint bench_resync_release(input int position, input longint delay, input longint now);
    import "DPI-C" function int bench_readout_records();
    import "DPI-C" function void bench_spy_row(input int row, input int word, input int data);
    import "DPI-C" function void bench_spy_write(input int address, input int data, input longint start, input longint finish);
    import "DPI-C" function void bench_spy_check(input int first, input int rows);
    import "DPI-C" function void bench_flip_span(input int lane, input int mask, input int crossings, input int every);
    import "DPI-C" function void bench_flip_bc0(input int lane, input int mask, input int offset, input int orbits);
    import "DPI-C" function void bench_flip_range(input int lane, input int counter, input longint clear_start, input longint clear_end,
                                                  input longint read_start, input longint read_end,
                                                  output int minimum, output int maximum);
    import "DPI-C" function void bench_accept_burst(input int count, input int spacing, input int after);
    import "DPI-C" function void bench_accepts_stop();
    import "DPI-C" function void bench_ethernet_final(input longint now, input int port, input int status, input int received,
                                                      input int dropped, input int ignored, input int sent, input int unframed);
    import "DPI-C" function void bench_readout_final(input longint now, input int dropped, input int written);
    import "DPI-C" function void bench_first_cycle_arm(input int domain, input int accept_crossings);
    import "DPI-C" function void bench_first_cycle_disarm();
    import "DPI-C" function void bench_reset_edge(input int domain, input longint now, input int level);
    import "DPI-C" function void bench_run_probe();
    import "DPI-C" function void bench_run_edge(input longint now, input int value);
    import "DPI-C" function void bench_lane_probe();
    import "DPI-C" function void bench_lane_levels(input longint now, input int active, input int locked);
    import "DPI-C" function void bench_grid_crossing(input longint now, input int crossing, input int counter_set, input int active);
    import "DPI-C" function void bench_commit_seen(input int port, input longint now);
    import "DPI-C" function longint bench_first_cycle_assertion();
    import "DPI-C" function longint bench_first_cycle_release();
    import "DPI-C" function longint bench_first_cycle_commit(input int port);
    import "DPI-C" function int bench_first_cycle_missing_accepts(input longint released_at);
    import "DPI-C" function void bench_phy_hold(input int port, input longint start_from);
    import "DPI-C" function int bench_phy_queued(input int port);
    import "DPI-C" function longint bench_phy_held_start(input int port);
    import "DPI-C" function int bench_host_retries(input int port);
    import "DPI-C" function void bench_phase_scan_start(input int port, input int start_phase, input longint now);
    import "DPI-C" function int bench_phase_scan_running(input longint now);
    import "DPI-C" function int bench_phase_check_holds(input longint now);
    import "DPI-C" function int bench_phase_check_running(input longint now);
    import "DPI-C" function void bench_receive_delay_written(input int port, input longint start, input int taps);
    import "DPI-C" function void bench_receive_delay_settled(input int port, input longint finish, input int taps);
    import "DPI-C" function void bench_counters_cleared(input longint start, input longint finish);
    import "DPI-C" function void bench_lane_relock(input int lane, input longint start, input longint finish);
    import "DPI-C" function int bench_flip_accepts(input int count, input int mask);
    import "DPI-C" function void bench_check_lane_errors(input int lane, input longint start, input longint finish, input int frame,
                                                         input int parity, input int losses, input int word_errors);
    import "DPI-C" function void bench_check_command_errors(input longint start, input longint finish, input int value);
    import "DPI-C" function void bench_procedures_open(input int probe);
    import "DPI-C" function void bench_system_reset_seen(input longint now);
    import "DPI-C" function void bench_core_reset_seen(input longint now);
    import "DPI-C" function void bench_bus_change(input longint now, input int bits);
    import "DPI-C" function int bench_procedure_running(input longint now);
    import "DPI-C" function void bench_centring_start(input int port, input longint now);
    import "DPI-C" function void bench_race_start(input int search_port, input int value, input int search_first, input longint now);
    import "DPI-C" function void bench_fifo_fill_start(input int port, input int frames, input longint now);
    import "DPI-C" function void bench_phy_stop_preamble(input int port, input longint duration, input int bytes);
    import "DPI-C" function void bench_delay_datagram(input real microseconds);
    import "DPI-C" function int bench_datagram_held(input longint now);
    import "DPI-C" function void bench_clock_period(input real target_ps, input int ramp, input int after, input longint now);
    import "DPI-C" function void bench_phy_reset_cycles(input int stretch, input int startup);
    import "DPI-C" function void bench_board_edge(input longint now, input int level);
    import "DPI-C" function void bench_board_reset_begin();
    import "DPI-C" function int bench_board_reset_checked(input longint now);

    // REGISTERS
    localparam int BOARD_ID = 'h000000;
    localparam int GEOGRAPHIC_ADDRESS = 'h000002;
    localparam int SOFT_RESET = 'h000003;
    localparam int CLOCK_STATUS = 'h000004;
    localparam int CORE_CONTROL = 'h010000;
    localparam int CORE_STATUS = 'h010001;
    localparam int ORBIT_LENGTH = 'h010002;
    localparam int OUTPUT_DELAY = 'h010003;
    localparam int NEIGHBOR_READ_DELAY = 'h010004;
    localparam int LANE_LOCKED = 'h010006;
    localparam int LANE_ACTIVE = 'h010007;
    localparam int CROSSING_COUNTER = 'h010008;
    localparam int ACCEPT_COUNT = 'h010009;
    localparam int EYE_DWELL = 'h01000A;
    localparam int LANE_CONTROL = 'h010100;
    localparam int LANE_STATUS = 'h010101;
    localparam int FRAME_ERRORS = 'h010102;
    localparam int PARITY_ERRORS = 'h010103;
    localparam int LOCK_LOSSES = 'h010104;
    localparam int MARGIN_ERRORS = 'h010105;
    localparam int LANE_STRIDE = 16;
    localparam int READOUT_CONTROL = 'h000010;
    localparam int READOUT_DATAGRAMS = 'h000015;
    localparam int PORT_STATUS = 'h000024;
    localparam int FRAMES_RECEIVED = 'h000025;
    localparam int FRAMES_DROPPED = 'h000026;
    localparam int PACKETS_IGNORED = 'h000027;
    localparam int FRAMES_SENT = 'h000028;
    localparam int PORT_STRIDE = 'h10;
    localparam int ACCEPT_LATENCY = 'h012000;
    localparam int DROPPED_RECORDS = 'h012001;
    localparam int RECORDS_WRITTEN = 'h012002;
    localparam int SPY_ROW = 'h014000;
    localparam int REFERENCE_PHASE = 'h000007;
    localparam int PORT_RECEIVE_DELAY = 'h00002A;
    localparam int COMMAND_ERRORS = 'h01000E;
    localparam int WORD_ERRORS = 'h010107;

    // ACTIONS
    localparam int FLIP = 1, FLIP_BC0 = 2, SHIFT = 3, STOP = 4, START = 5, PHASE = 6;
    localparam int RESYNC = 7, RELOCK = 8, SOFT_RESET_ACTION = 9, RUN = 10, WRITE = 11, EXPECT = 12;
    localparam int RESTART = 13, CALIBRATE = 14, COMPARE = 15, TABLE_WRITE = 16, EXPECT_COUNTER = 17;
    localparam int CLEAR_COUNTERS = 18, EXPECT_READ_SLOTS = 19, EXPECT_ARRIVAL_STEP = 20;
    localparam int EXPECT_LOCKED = 21, EXPECT_ACTIVE = 22, WAIT_ACTIVE = 23, HOST_RESYNC = 24;
    localparam int EXPECT_TABLE = 25, EXPECT_SAME_ALIGNMENT = 26, EVENT_COUNTER_RESET = 27, EXPECT_ACCEPTS = 28;
    localparam int CLOCK_STOP = 29, EXPECT_REFUSED = 30, PHY_STOP = 31, SCENARIO = 32, TRAFFIC = 33, HOST_PORT = 34;
    localparam int SPY_READBACK = 35, FLIP_SPAN = 36, EXPECT_CLEARED = 37, ACCEPT_BURST = 38, WAIT_READOUT = 39;
    localparam int READ_BLOCK = 40, PHY_FAULT = 41;
    localparam int FIRST_CYCLE = 42;
    localparam int PHASE_SCAN = 43, WAIT_VALUE = 44, CORE_DOWN = 45, RECEIVE_DELAY = 46, MARKERS = 47;
    localparam int DRIFT = 60, EXPECT_LANE_ERRORS = 61, EXPECT_COMMAND_ERRORS = 62, FLIP_ACCEPTS = 63, QUIET = 64, TOGGLE = 65;
    localparam int CENTRE_RECEIVE_DELAY = 80, PHY_STOP_PREAMBLE = 81, RACE_SEARCH_CONTROL = 82, FRAME_FIFO_FILL = 83;
    localparam int DELAY_DATAGRAM = 84, CLOCK_PERIOD = 85, EXPECT_WITHIN = 86, WAIT_WITHIN = 87, BOARD_RESET = 88, RUN_FOR = 89;

    // BOARD PINS
    logic        crossing_clock = 1'b0;
    logic [23:0] frontend_lane = '0;
    logic [4:0]  neighbor_lane = '0;
    logic        fast_command_lane = 1'b0;
    wire  [4:0]  neighbor_out;
    wire  [3:0]  sorter_out;
    logic        oscillator = 1'b0;
    logic        board_reset_n = 1'b0;
    logic [4:0]  geographic_address = 5'd9;
    wire  [3:0]  led;

    logic        phy_a_rx_clock = 1'b0;
    logic [3:0]  phy_a_rx_data = '0;
    logic        phy_a_rx_control = 1'b0;
    wire         phy_a_tx_clock;
    wire  [3:0]  phy_a_tx_data;
    wire         phy_a_tx_control;
    wire         phy_a_mdc;
    wire         phy_a_mdio;
    wire         phy_a_reset_n;
    logic        phy_b_rx_clock = 1'b0;
    logic [3:0]  phy_b_rx_data = '0;
    logic        phy_b_rx_control = 1'b0;
    wire         phy_b_tx_clock;
    wire  [3:0]  phy_b_tx_data;
    wire         phy_b_tx_control;
    wire         phy_b_mdc;
    wire         phy_b_mdio;
    wire         phy_b_reset_n;

`ifdef PHY_RESET
    l1mu_top #(.MDIO_STARTUP_CYCLES(`MDIO_STARTUP), .PHY_RESET_CYCLES(`PHY_RESET)) dut (
`elsif MDIO_STARTUP
    l1mu_top #(.MDIO_STARTUP_CYCLES(`MDIO_STARTUP)) dut (
`else
    l1mu_top dut (
`endif
        .crossing_clock(crossing_clock),
        .frontend_lane(frontend_lane),
        .neighbor_lane(neighbor_lane),
        .fast_command_lane(fast_command_lane),
        .neighbor_out(neighbor_out),
        .sorter_out(sorter_out),
        .oscillator(oscillator),
        .board_reset_n(board_reset_n),
        .geographic_address(geographic_address),
        .led(led),
        .phy_a_rx_clock(phy_a_rx_clock),
        .phy_a_rx_data(phy_a_rx_data),
        .phy_a_rx_control(phy_a_rx_control),
        .phy_a_tx_clock(phy_a_tx_clock),
        .phy_a_tx_data(phy_a_tx_data),
        .phy_a_tx_control(phy_a_tx_control),
        .phy_a_mdc(phy_a_mdc),
        .phy_a_mdio(phy_a_mdio),
        .phy_a_reset_n(phy_a_reset_n),
        .phy_b_rx_clock(phy_b_rx_clock),
        .phy_b_rx_data(phy_b_rx_data),
        .phy_b_rx_control(phy_b_rx_control),
        .phy_b_tx_clock(phy_b_tx_clock),
        .phy_b_tx_data(phy_b_tx_data),
        .phy_b_tx_control(phy_b_tx_control),
        .phy_b_mdc(phy_b_mdc),
        .phy_b_mdio(phy_b_mdio),
        .phy_b_reset_n(phy_b_reset_n)
    );

    // OSCILLATOR
    // Edges are rounded to the picosecond from the start, so an offset in ppm does not accumulate
    // rounding error.
    initial begin : oscillator_driver
        real half_period;
        longint edges = 0;
        wait (opened);
        half_period = 4000.0 / (1.0 + 1e-6 * bench_real("oscillator_ppm", 0.0));
        forever begin
            edges++;
            #(longint'(half_period * edges) - $time);
            oscillator = ~oscillator;
        end
    end

    // LANE DRIVERS
    bit opened = 1'b0;

    initial begin : lane_drivers
        longint next;
        int pins;
        wait (opened);
        forever begin
            next = bench_next_time();
            if (next > $time) #(next - $time);
            pins = bench_apply($time);
            crossing_clock = pins[30];
            frontend_lane = pins[23:0];
            neighbor_lane = pins[28:24];
            fast_command_lane = pins[29];
        end
    end

    // LANE RECEIVERS
    always @(neighbor_out or sorter_out)
        if (opened) bench_output($time, {23'd0, sorter_out, neighbor_out});

    // ETHERNET PINS
    logic [5:0] phy_receive [2];
    logic [1:0] mdio_drive = '0;
    logic [1:0] mdio_value = '0;

    assign {phy_a_rx_clock, phy_a_rx_control, phy_a_rx_data} = phy_receive[0];
    assign {phy_b_rx_clock, phy_b_rx_control, phy_b_rx_data} = phy_receive[1];
    assign phy_a_mdio = mdio_drive[0] ? mdio_value[0] : 1'bz;
    assign phy_b_mdio = mdio_drive[1] ? mdio_value[1] : 1'bz;
    pullup (phy_a_mdio);
    pullup (phy_b_mdio);

    for (genvar port = 0; port < 2; port++) begin : phy_driver
        initial begin
            longint next;
            phy_receive[port] = '0;
            wait (opened);
            forever begin
                next = bench_phy_next_time(port);
                if (next > $time) #(next - $time);
                phy_receive[port] = bench_phy_apply(port, $time);
            end
        end
    end

    always @(phy_a_tx_data or phy_a_tx_control) if (opened) bench_phy_transmit(0, $time, phy_a_tx_data, phy_a_tx_control);
    always @(phy_b_tx_data or phy_b_tx_control) if (opened) bench_phy_transmit(1, $time, phy_b_tx_data, phy_b_tx_control);
    always @(phy_a_tx_clock) if (opened) bench_phy_edge(0, $time, phy_a_tx_clock);
    always @(phy_b_tx_clock) if (opened) bench_phy_edge(1, $time, phy_b_tx_clock);
    always @(phy_a_reset_n) if (opened) bench_phy_reset(0, $time, phy_a_reset_n);
    always @(phy_b_reset_n) if (opened) bench_phy_reset(1, $time, phy_b_reset_n);

    // RESET RELEASES AND RUN
    // The first-cycle events watch the synchronized resets and the frame FIFOs' commit pointers
    // inside the design, and the run gate check watches RUN. The netlist keeps none of these names,
    // so there the events fail and RUN is known from the host's writes alone.
`ifndef NETLIST
    always @(dut.system_reset) if (opened) bench_reset_edge(0, $time, dut.system_reset);
    always @(dut.core_reset) if (opened) bench_reset_edge(1, $time, dut.core_reset);
    always @(dut.phy_a_rx_reset) if (opened) bench_reset_edge(2, $time, dut.phy_a_rx_reset);
    always @(dut.phy_b_rx_reset) if (opened) bench_reset_edge(3, $time, dut.phy_b_rx_reset);
    always @(dut.port_a.mac.fifo.commit_pointer_sync) if (opened) bench_commit_seen(0, $time);
    always @(dut.port_b.mac.fifo.commit_pointer_sync) if (opened) bench_commit_seen(1, $time);
    always @(dut.run) if (opened) bench_run_edge($time, dut.run);
    always @(posedge dut.system_reset) if (opened) bench_system_reset_seen($time);
    always @(posedge dut.core_reset) if (opened) bench_core_reset_seen($time);
    always @(`CROSSING_PLL.LOCK)
        if (opened && $time > 0)
            bench_note(`CROSSING_PLL.LOCK ? $sformatf("crossing PLL locked at %0d ns", $time / 1000)
                                          : $sformatf("crossing PLL out of lock at %0d ns", $time / 1000));
    always @(dut.host_a_claim or dut.host_a_granted or dut.host_b_claim or dut.host_b_granted)
        if (opened) bench_bus_change($time, {28'd0, dut.host_b_granted, dut.host_b_claim, dut.host_a_granted, dut.host_a_claim});
    // A resync placed at an orbit position is seen in the core cycle after its command or request,
    // with the crossing counter and the grid slot of that cycle.
    always @(posedge dut.core_clock)
        if (opened && dut.resync) bench_resync_seen($time, {20'd0, dut.reference_crossing}, {30'd0, dut.grid_slot});
`else
    // The lane windows need the core reset, a name of the top that the netlist keeps.
    always @(dut.core_reset) if (opened) bench_reset_edge(1, $time, dut.core_reset);
`endif

    // LANE STATE
    // The bench follows LANE_ACTIVE and LANE_LOCKED at every change, and takes LANE_ACTIVE with the
    // crossing counter at the end of every grid slot 0, the edge at which the header history writes
    // it. The core reset holds grid slot 0, so its cycles are left out. The netlist keeps these
    // names of the top.
    always @(dut.lane_active or dut.lane_locked)
        if (opened) bench_lane_levels($time, {2'd0, dut.lane_active}, {2'd0, dut.lane_locked});
    always @(posedge dut.core_clock)
        if (opened && dut.grid_slot == 2'd0 && !dut.core_reset)
            bench_grid_crossing($time, {20'd0, dut.reference_crossing}, {31'd0, dut.counter_set}, {2'd0, dut.lane_active});

    // The PHY drives MDIO 100 ns after the rising MDC edge, within the 300 ns that clause 22 allows.
    always @(posedge phy_a_mdc) if (opened) begin : mdio_a
        int drive;
        drive = bench_mdio_rise(0, $time, phy_a_mdio);
        #100ns;
        mdio_drive[0] = drive >= 0;
        mdio_value[0] = drive == 1;
    end
    always @(posedge phy_b_mdc) if (opened) begin : mdio_b
        int drive;
        drive = bench_mdio_rise(1, $time, phy_b_mdio);
        #100ns;
        mdio_drive[1] = drive >= 0;
        mdio_value[1] = drive == 1;
    end
    always @(negedge phy_a_mdc) if (opened) bench_mdio_fall(0, $time);
    always @(negedge phy_b_mdc) if (opened) bench_mdio_fall(1, $time);
    always @(phy_a_mdio) if (opened) bench_mdio_change(0, $time, phy_a_mdio);
    always @(phy_b_mdio) if (opened) bench_mdio_change(1, $time, phy_b_mdio);

    // HOST
    localparam int OPCODE_READ = 1, OPCODE_WRITE = 2, OPCODE_READ_BLOCK = 3, OPCODE_WRITE_BLOCK = 4;
    localparam int STATUS_BUS_ERROR = 2;
    localparam longint HELD = 64'h3FFF_FFFF_FFFF_FFFF;   // a PHY hold without an end

    int     host_port = 0;
    longint access_start;
    longint access_end;
    int     access_data;
    bit     access_error;
    int     access_status;
    int     access_completed;

    // Waits for a request of the host client, which repeats it after its own timeout.
    task automatic finish_transfer(input int port, input int handle, input string what);
        longint limit = $time + longint'(1e6 * bench_real("transfer_limit_us", 3000.0));
        while (!bench_host_poll(port, handle, $time)) begin
            if ($time > limit) begin
                bench_fail("timeout", $sformatf("%s on port %s got no reply", what, port ? "B" : "A"));
                finish_case();
            end
            #40ns;
        end
        access_status = bench_host_status(port, handle);
        access_error = access_status == STATUS_BUS_ERROR;
        access_completed = bench_host_completed(port, handle);
        access_data = access_completed > 0 ? bench_host_word(port, handle, 0) : 0;
        access_start = bench_host_start_time(port, handle);
        access_end = bench_host_end_time(port, handle);
    endtask

    // Every LANE_ACTIVE value read goes to the track of host-visible state, also from lock waits.
    task automatic access_on(input int port, input bit write, input int address, input int data);
        int handle = bench_host_transfer(port, write ? OPCODE_WRITE : OPCODE_READ, address, 1, data);
        finish_transfer(port, handle, $sformatf("%s of 0x%06x", write ? "write" : "read", address));
        if (!write && address == LANE_ACTIVE && !access_error) bench_observe(0, access_start, access_end, longint'(access_data));
    endtask

    task automatic access(input bit write, input int address, input int data);
        access_on(host_port, write, address, data);
    endtask

    task automatic read(input int address, output int data);
        access(1'b0, address, 0);
        data = access_data;
        if (access_error) bench_fail("access", $sformatf("read of 0x%06x refused at %0t", address, $time));
    endtask

    task automatic write(input int address, input int data);
        access(1'b1, address, data);
        if (access_error) bench_fail("access", $sformatf("write of 0x%08x to 0x%06x refused at %0t", data, address, $time));
    endtask

    task automatic expect_register(input int address, input int mask, input int value, input string what);
        int data;
        read(address, data);
        if ((data & mask) != (value & mask))
            bench_fail("register", $sformatf("%s: 0x%06x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                                             what, address, data, value, mask));
    endtask

    // HOST STATE
    int  orbit;
    bit  core_up = 1'b0;
    int  run_value = 0;
    int  read_slot [30];
    int  arrival [30];
    int  expected_lanes = 0;   // driven lanes
    int  clean_lanes = 0;      // driven lanes that no event touches

    function automatic int crossing_now();
        return bench_crossing($time);
    endfunction

    // The result line decides the case, so the simulation always ends normally once the bench has run.
    task automatic finish_case();
        opened = 1'b0;
        check_crossing_pll();
        void'(bench_finish($time));
        $finish;
    endtask

    task automatic poll_active();
        int data;
        // The oscillator paces the host, because the crossing clock may be stopped.
        if (!core_up) begin
            repeat (3) @(posedge oscillator);
            return;
        end
        access(1'b0, LANE_ACTIVE, 0);
        if (access_error) bench_fail("access", $sformatf("LANE_ACTIVE read refused at %0t", $time));
    endtask

    task automatic wait_crossing(input int target);
        while (crossing_now() < target) poll_active();
    endtask

    task automatic set_run(input int value);
        access(1'b1, CORE_CONTROL, value);
        if (access_error) bench_fail("access", "CORE_CONTROL write refused");
        bench_observe(1, access_start, access_end, longint'(value & 1));
        run_value = value & 1;
    endtask

    task automatic report_lanes();
        int status;
        for (int lane = 0; lane < 30; lane++) begin
            access(1'b0, LANE_STATUS + LANE_STRIDE * lane, 0);
            status = access_data;
            bench_note($sformatf("lane %0d: LANE_STATUS 0x%08x state %0d tap %0d alignment %0d arrival %0d offset %0d",
                                 lane, status, (status >> 2) & 7, (status >> 8) & 'h7F, (status >> 16) & 'hF,
                                 (status >> 20) & 'hF, (status >> 24) & 7));
        end
    endtask

    // Polls a register until the masked value appears, failing after a number of crossings.
    task automatic wait_register(input int address, input int mask, input int value, input int crossings, input string what);
        int data;
        int limit = crossing_now() + crossings;
        forever begin
            access(1'b0, address, 0);
            data = access_data;
            if (!access_error && (data & mask) == (value & mask)) break;
            if (crossing_now() > limit) begin
                if (address == LANE_LOCKED || address == LANE_ACTIVE) report_lanes();
                bench_fail("lock", $sformatf("%s: 0x%06x still reads 0x%08x after %0d crossings, waiting for 0x%08x under mask 0x%08x",
                                             what, address, data, crossings, value, mask));
                finish_case();
            end
            repeat (25) @(posedge oscillator);
        end
    endtask

    // POWER-UP
    task automatic power_up();
        int data;
        longint limit;
        board_reset_n = 1'b0;
        #1us;
        board_reset_n = 1'b1;
        repeat (bench_integer("system_start_cycles", 2000)) @(posedge oscillator);

        // ARP and an echo on both ports
        bench_host_session($time);
        limit = $time + longint'(1e6 * bench_real("session_limit_us", 1000.0));
        while (!bench_host_session_open($time)) begin
            if ($time > limit) begin
                bench_fail("timeout", "ARP or echo unanswered on a port");
                finish_case();
            end
            #100ns;
        end
        bench_note($sformatf("both ports answered ARP and echo at %0d ns", $time / 1000));

        // Reference phase trim before the core can come up
        if (bench_real("not_ready_us", 0.0) > 0.0) expect_not_ready();
        if (bench_integer("phase_scan", 0)) phase_scan(0);

        wait_register(CLOCK_STATUS, 'h17, 'h17, 4000, "crossing PLL, system PLL, core ready and grid phase");
        core_up = 1'b1;
        expect_register(BOARD_ID, -1, 'h4C314D55, "board identifier");
        expect_register(GEOGRAPHIC_ADDRESS, 'h1F, geographic_address, "geographic address");
        read(CLOCK_STATUS, data);
        bench_note($sformatf("CLOCK_STATUS 0x%02x", data));
    endtask

    task automatic configure();
        int data;
        write(ORBIT_LENGTH, orbit);
        write(EYE_DWELL, bench_integer("eye_dwell", 4));
        if (bench_integer("neighbor_read_delay", 0) != 0)
            write(NEIGHBOR_READ_DELAY, bench_integer("neighbor_read_delay", 0));
        if (bench_integer("output_delay", -1) >= 0)
            write(OUTPUT_DELAY, bench_integer("output_delay", -1));
    endtask

    // Table words go in block writes, and short gaps between loaded words are written as zeros.
    task automatic load_tables();
        int blocks = bench_host_table_blocks();
        longint started = $time;
        set_run(0);
        for (int block = 0; block < blocks; block++) begin
            int handle;
            // The trim's arrival check runs beside the load, and a move to the wanted phase resets the core.
            while (bench_phase_check_holds($time)) #100ns;
            handle = bench_host_table_block(host_port, block);
            finish_transfer(host_port, handle, $sformatf("table block %0d", block));
            if (access_status != 0) bench_fail("access", $sformatf("table block %0d ended with status %0d", block, access_status));
        end
        bench_note($sformatf("%0d table writes in %0d blocks took %0d ns", bench_table_count(), blocks, ($time - started) / 1000));
    endtask

    // READOUT
    task automatic configure_readout();
        for (int index = 1; index < 5; index++) write(READOUT_CONTROL + index, bench_readout_setting(index));
        if (bench_integer("accept_latency", -1) >= 0) write(ACCEPT_LATENCY, bench_integer("accept_latency", 0));
        write(READOUT_CONTROL, bench_readout_setting(0));
    endtask

    // Waits until no record has come for 20 us, or for readout_wait_us while accepts keep coming.
    task automatic wait_readout();
        int records = -1;
        longint limit = $time + longint'(1e6 * bench_real("readout_wait_us", 300.0));
        while (bench_readout_records() != records && $time < limit) begin
            records = bench_readout_records();
            #20us;
        end
    endtask

    // SPY MEMORY
    task automatic spy_readback(input int first, input int rows);
        for (int row = first; row < first + rows; row += 16) begin
            int count = first + rows - row < 16 ? 16 * (first + rows - row) : 256;
            int handle = bench_host_transfer(host_port, OPCODE_READ_BLOCK, SPY_ROW + 16 * row, count, 0);
            finish_transfer(host_port, handle, $sformatf("spy rows from %0d", row));
            if (access_status != 0 || access_completed != count)
                bench_fail("spy", $sformatf("spy rows from %0d: status %0d after %0d words", row, access_status, access_completed));
            for (int word = 0; word < access_completed; word++)
                bench_spy_row(row + word / 16, word % 16, bench_host_word(host_port, handle, word));
        end
        bench_spy_check(first, rows);
    endtask

    // CALIBRATION

    // The fast-command lane gets the slot that starts 2 to 5 unit intervals after its arrival, which
    // fixes the reference time. Data lanes get the slot farthest from both margin limits, so that a
    // later eye search that moves a word by a unit interval cannot raise a margin error.
    task automatic calibrate();
        int handle [2];
        int fast_command_status;
        int status;
        int distance;
        int best;
        int lane;
        // Ports A and B serve alternate lanes at the same time.
        for (int first = 0; first < 30; first += 2) begin
            for (int port = 0; port < 2; port++)
                handle[port] = bench_lane_stopped(first + port) ? -1
                             : bench_host_transfer(port, OPCODE_READ, LANE_STATUS + LANE_STRIDE * (first + port), 1, 0);
            for (int port = 0; port < 2; port++) begin
                lane = first + port;
                if (handle[port] < 0) continue;
                finish_transfer(port, handle[port], $sformatf("LANE_STATUS of lane %0d", lane));
                if (access_error) bench_fail("access", $sformatf("LANE_STATUS of lane %0d refused at %0t", lane, $time));
                status = access_data;
                if (lane == 29) fast_command_status = status;
                arrival[lane] = (status >> 20) & 'hF;
                if (arrival[lane] > 11) bench_fail("register", $sformatf("lane %0d reports arrival %0d", lane, arrival[lane]));
                read_slot[lane] = -1;
                best = -1;
                for (int slot = 0; slot < 3; slot++) begin
                    distance = (4 * slot - arrival[lane] + 12) % 12;
                    if (lane == 29 ? distance >= 2 && distance <= 5
                                   : (distance - 2 < 10 - distance ? distance - 2 : 10 - distance) > best) begin
                        read_slot[lane] = slot;
                        best = distance - 2 < 10 - distance ? distance - 2 : 10 - distance;
                    end
                end
                handle[port] = bench_host_transfer(port, OPCODE_WRITE, LANE_CONTROL + LANE_STRIDE * lane, 1, read_slot[lane]);
            end
            for (int port = 0; port < 2; port++) begin
                if (handle[port] < 0) continue;
                finish_transfer(port, handle[port], $sformatf("LANE_CONTROL of lane %0d", first + port));
                if (access_error) bench_fail("access", $sformatf("LANE_CONTROL write of lane %0d refused at %0t", first + port, $time));
                else bench_spy_write(LANE_CONTROL + LANE_STRIDE * (first + port), read_slot[first + port], access_start, access_end);
            end
        end
        bench_set_read_slot(read_slot[29]);
        bench_note($sformatf("fast-command arrival %0d, read slot %0d", arrival[29], read_slot[29]));
        if (bench_integer("fast_command_arrival", -1) >= 0 && arrival[29] != bench_integer("fast_command_arrival", -1))
            bench_fail("register", $sformatf("lane 29 locked with LANE_STATUS 0x%08x (state %0d tap %0d alignment %0d arrival %0d), expected arrival %0d",
                                             fast_command_status, (fast_command_status >> 2) & 7, (fast_command_status >> 8) & 'h7F,
                                             (fast_command_status >> 16) & 'hF, arrival[29], bench_integer("fast_command_arrival", -1)));
    endtask

    // RESYNC
    task automatic wait_resync();
        wait_register(CORE_STATUS, 'hC, 'h4, 2 * orbit + 200, "resync finished and counter set");
        wait_register(LANE_ACTIVE, clean_lanes, clean_lanes, 2 * orbit + 200, "lanes active after resync");
    endtask

    task automatic resync();
        int crossing = bench_fast_command(2);
        bench_note($sformatf("RESYNC on crossing %0d", crossing));
        bench_resync_at($time);
        while (crossing_now() < crossing + 4) @(posedge crossing_clock);
        wait_resync();
    endtask

    task automatic host_resync();
        write(CORE_CONTROL, run_value | 2);
        bench_resync_at(access_start);
        repeat (4) @(posedge crossing_clock);
        wait_resync();
    endtask

    // The orbit position at which the design took the last resync, -1 when none was seen since
    // the given count. The netlist keeps no such name.
    function automatic int resync_position(input int seen);
`ifndef NETLIST
        if (bench_resyncs_seen() > seen) return bench_resync_seen_position(bench_resyncs_seen() - 1);
`endif
        return -1;
    endfunction

    // RESYNC alone in the word of the next crossing at that orbit position. The host polls LANE_ACTIVE
    // until the word is close.
    task automatic resync_at(input int position);
        int seen = bench_resyncs_seen();
        int crossing = bench_fast_command_at(2, position);
        bench_note($sformatf("RESYNC on crossing %0d, orbit position %0d", crossing, position));
        while (crossing_now() < crossing - 200) poll_active();
        bench_resync_at($time);
        while (crossing_now() < crossing + 4) @(posedge crossing_clock);
        wait_resync();
`ifndef NETLIST
        if (resync_position(seen) != position)
            bench_fail("bench", $sformatf("RESYNC of crossing %0d, orbit position %0d, taken at orbit position %0d",
                                          crossing, position, resync_position(seen)));
`endif
    endtask

    // CORE_CONTROL bit 1 placed so that the resync lands in the grid crossing at that orbit position.
    // The port's PHY holds the write's frame and starts it at a chosen time. The first attempt starts
    // it at once and measures the time from the frame's start to the resync in the design, and the
    // next attempts start it that long before grid slot 1 of the grid crossing at the position.
    task automatic host_resync_at(input int position);
        int attempts = bench_integer("resync_attempts", 4);
        longint delay = -1;
`ifdef NETLIST
        bench_fail("bench", "a resync write at an orbit position needs the resync seen inside the design");
        host_resync();
        return;
`endif
        for (int attempt = 1; attempt <= attempts; attempt++) begin
            int handle;
            int seen = bench_resyncs_seen();
            int landed;
            longint start_at;
            longint limit = $time + 20us;
            bench_phy_hold(host_port, HELD);
            handle = bench_host_transfer(host_port, OPCODE_WRITE, CORE_CONTROL, 1, run_value | 2);
            while (!bench_phy_queued(host_port) && $time < limit) #8ns;
            start_at = bench_resync_release(position, delay, $time);
            bench_phy_hold(host_port, start_at);
            finish_transfer(host_port, handle, "CORE_CONTROL resync write");
            if (access_error) bench_fail("access", "CORE_CONTROL resync write refused");
            bench_resync_at(bench_phy_held_start(host_port));
            landed = resync_position(seen);
            if (landed < 0) begin
                bench_fail("bench", $sformatf("resync write of attempt %0d not seen in the design", attempt));
                return;
            end
            delay = bench_resync_seen_time(bench_resyncs_seen() - 1) - bench_phy_held_start(host_port);
            bench_note($sformatf("resync write attempt %0d: frame started at %0d ns, resync at orbit position %0d, %0d ns after the start",
                                 attempt, bench_phy_held_start(host_port) / 1000, landed, delay / 1000));
            repeat (4) @(posedge crossing_clock);
            wait_resync();
            if (landed == position) return;
        end
        bench_fail("bench", $sformatf("no attempt of %0d put the resync write at orbit position %0d", attempts, position));
    endtask

    task automatic clear_counters();
        write(CORE_CONTROL, run_value | 4);
        bench_counters_cleared(access_start, access_end);
    endtask

    task automatic bring_up();
        wait_register(CLOCK_STATUS, 'h17, 'h17, 4000, "core ready");
        core_up = 1'b1;
        wait_register(LANE_LOCKED, clean_lanes, clean_lanes, bench_integer("lock_crossings", 5 * orbit + 4000), "lanes locked");
    endtask

    // FIRST CYCLE AFTER A RESET

    task automatic read_on(input int port, input int address, output int data);
        access_on(port, 1'b0, address, 0);
        data = access_data;
        if (access_error) bench_fail("access", $sformatf("read of 0x%06x on port %s refused at %0t", address, port ? "B" : "A", $time));
    endtask

    task automatic wait_release(input string what, input longint limit_us);
        longint limit = $time + 1000000 * limit_us;
`ifdef NETLIST
        bench_fail("bench", $sformatf("%s: reset releases are not visible in the netlist", what));
        return;
`endif
        while (bench_first_cycle_release() < 0) begin
            if ($time > limit) begin
                bench_fail("bench", $sformatf("%s: no release seen within %0d us", what, limit_us));
                return;
            end
            #8ns;
        end
    endtask

    // The port's PHY holds a BOARD_ID read while the other port writes SOFT_RESET, and starts it
    // right after the release, so the first nibble with RX_DV high is sampled at the first rising
    // receive clock edge after the release edge.
    task automatic first_cycle_phy(input int port);
        int other = 1 - port;
        string name = port ? "B" : "A";
        int received [2];
        int dropped [2];
        int handle;
        longint released_at;
        longint start;
        int retries = bench_host_retries(port);

        read_on(other, FRAMES_RECEIVED + PORT_STRIDE * port, received[0]);
        read_on(other, FRAMES_DROPPED + PORT_STRIDE * port, dropped[0]);
        bench_first_cycle_arm(2 + port, 0);
        bench_phy_hold(port, HELD);
        handle = bench_host_transfer(port, OPCODE_READ, BOARD_ID, 1, 0);
        access_on(other, 1'b1, SOFT_RESET, 4 << port);
        if (access_error) bench_fail("access", $sformatf("SOFT_RESET write on port %s refused", other ? "B" : "A"));
        wait_release($sformatf("PHY receive %s reset", name), 100);
        released_at = bench_first_cycle_release();
        if (released_at < 0) bench_phy_hold(port, 0);
        finish_transfer(port, handle, $sformatf("BOARD_ID read held on port %s", name));
        retries = bench_host_retries(port) - retries;
        start = bench_phy_held_start(port);
        bench_first_cycle_disarm();
        if (released_at < 0) return;

        // Placement
        if (start <= released_at || start > released_at + 8100)
            bench_fail("bench", $sformatf("port %s: held frame starts %0d ps after the receive reset's release, not in the first receive cycle",
                                          name, start - released_at));
        else bench_note($sformatf("port %s: receive reset released at %0d ps, first nibble of the held frame %0d ps later",
                                  name, released_at, start - released_at));

        // Outcome
        if (access_status != 0 || access_data != 'h4C314D55 || retries != 0)
            bench_fail("register", $sformatf("port %s: BOARD_ID read in the first receive cycle ended with status %0d, data 0x%08x after %0d repeats",
                                              name, access_status, access_data, retries));
        read_on(other, FRAMES_RECEIVED + PORT_STRIDE * port, received[1]);
        read_on(other, FRAMES_DROPPED + PORT_STRIDE * port, dropped[1]);
        if (received[1] != received[0] + 1 || dropped[1] != dropped[0])
            bench_fail("ethernet", $sformatf("port %s: FRAMES_RECEIVED %0d to %0d and FRAMES_DROPPED %0d to %0d over the receive reset, expected one frame received and none dropped",
                                              name, received[0], received[1], dropped[0], dropped[1]));
    endtask

    // The other port writes SOFT_RESET bit 0 while this port sends a BOARD_ID read, both frames held
    // in their PHYs and started at a chosen distance. An attempt finds the system cycle, counted
    // from the release, in which the read's commit pointer reached the read side, and the next
    // attempt moves the read by that many cycles. A read dropped before its commit is placed from
    // the other frame's commit instead, because both frames have the same length. The PHY clocks
    // must run at the oscillator's frequency, or the cycle drifts between attempts.
    task automatic first_cycle_system(input int port);
        int other = 1 - port;
        string name = port ? "B" : "A";
        real period = 8000.0 / (1.0 + 1e-6 * bench_real("oscillator_ppm", 0.0));
        longint offset = longint'(bench_integer("first_cycle_offset_cycles", 116) * period);
        int attempts = bench_integer("first_cycle_attempts", 4);

        for (int attempt = 1; attempt <= attempts; attempt++) begin
            int read_handle;
            int write_handle;
            int retries = bench_host_retries(port);
            int cycle;
            int status;
            int data;
            bit committed;
            longint released_at;
            longint asserted_at;
            longint commit;
            longint start [2];
            longint limit = $time + 20us;

            bench_first_cycle_arm(0, 0);
            bench_phy_hold(port, HELD);
            bench_phy_hold(other, HELD);
            read_handle = bench_host_transfer(port, OPCODE_READ, BOARD_ID, 1, 0);
            write_handle = bench_host_transfer(other, OPCODE_WRITE, SOFT_RESET, 1, 1);
            while (!(bench_phy_queued(port) && bench_phy_queued(other)) && $time < limit) #8ns;
            bench_phy_hold(other, $time + (offset < 0 ? -offset : 0));
            bench_phy_hold(port, $time + (offset > 0 ? offset : 0));
            wait_release("system reset", 100);
            released_at = bench_first_cycle_release();
            asserted_at = bench_first_cycle_assertion();
            finish_transfer(port, read_handle, $sformatf("BOARD_ID read on port %s at the system reset", name));
            status = access_status;
            data = access_data;
            retries = bench_host_retries(port) - retries;
            start[port] = bench_phy_held_start(port);
            start[other] = bench_phy_held_start(other);
            finish_transfer(other, write_handle, "SOFT_RESET write");
            if (access_status != 0) bench_fail("access", $sformatf("SOFT_RESET write ended with status %0d", access_status));
            bench_readout_restart($time);
            configure_readout();
            bench_first_cycle_disarm();
            if (released_at < 0 || bench_first_cycle_commit(other) < 0) begin
                bench_fail("bench", $sformatf("attempt %0d: release at %0d ps, SOFT_RESET write committed at %0d ps",
                                              attempt, released_at, bench_first_cycle_commit(other)));
                return;
            end

            // A commit later than the frame's own length after its start belongs to the host's repeat.
            commit = bench_first_cycle_commit(port);
            committed = commit >= 0 && commit < start[port] + 2us;
            if (!committed) commit = bench_first_cycle_commit(other) + start[port] - start[other];
            cycle = int'(real'(commit - released_at) / period);
            bench_note($sformatf("attempt %0d: read on port %s %s in system cycle %0d from the release, %0d repeats",
                                 attempt, name, committed ? "committed" : "dropped, due to commit", cycle, retries));

            // Outcome
            if (!committed)
                bench_fail("ethernet", $sformatf("port %s: read due in system cycle %0d from the system reset's release was dropped before the frame FIFO, which a system reset leaves unchanged on its write side",
                                                  name, cycle));
            else if (status != 0 || data != 'h4C314D55)
                bench_fail("register", $sformatf("port %s: BOARD_ID read at the system reset ended with status %0d, data 0x%08x", name, status, data));
            else if (cycle >= 0 && retries != 0)
                bench_fail("register", $sformatf("port %s: read committed in system cycle %0d after the system reset's release needed %0d repeats",
                                                  name, cycle, retries));
            else if (cycle < 0 && commit >= asserted_at && retries == 0)
                bench_fail("register", $sformatf("port %s: read committed in system cycle %0d, inside the system reset, was answered without a repeat",
                                                  name, cycle));
            if (cycle == 0) return;
            offset -= longint'(cycle * period);
        end
        bench_fail("bench", $sformatf("no attempt of %0d put the read on port %s into the first system cycle after the release", attempts, name));
    endtask

    // An L1A goes into every fast-command word from the core reset's assertion to the first core
    // cycle after its release. The lanes are unlocked then and take none of them.
    task automatic first_cycle_core(input int stopped, input int accepts);
        longint released_at;
        int missing;
        bench_first_cycle_arm(1, accepts);
        if (stopped == 0) write(SOFT_RESET, 2);
        else bench_clock_stop(stopped);
        core_up = 1'b0;
        bench_readout_restart($time);
        wait_release("core reset", 100 + stopped / 40);
        released_at = bench_first_cycle_release();
        bench_first_cycle_disarm();
        if (released_at < 0) return;
        missing = bench_first_cycle_missing_accepts(released_at);
        if (missing != 0)
            bench_fail("bench", $sformatf("core cycle after the release at %0d ps: %0d fast-command words without an L1A", released_at, missing));
        else bench_note($sformatf("core reset released at %0d ps on crossing %0d with an L1A on the fast-command lane",
                                  released_at, bench_crossing(released_at)));

        wait_register(CLOCK_STATUS, 'h4, 'h4, 4000, "core ready after the core reset");
        expect_register(ACCEPT_COUNT, -1, 0, "ACCEPT_COUNT after the core reset");
        expect_register(LANE_LOCKED, 'h3FFF_FFFF, 0, "lanes unlocked after the core reset");
        expect_register(LANE_ACTIVE, 'h3FFF_FFFF, 0, "lanes inactive after the core reset");
    endtask

    // REFERENCE PHASE AND RECEIVE DELAYS

    // The PLL model takes the injected reference delay and jitter and counts steps that break its
    // PHASESTEP rules. The netlist keeps no instance of that name, so it runs without them.
    initial begin : reference_injection
        wait (opened);
`ifndef NETLIST
        `CROSSING_PLL.reference_delay_ps = bench_integer("reference_delay_ps", 0);
        `CROSSING_PLL.reference_jitter_ps = bench_integer("reference_jitter_ps", 0);
        `CROSSING_PLL.phase_rule_ps = bench_integer("pll_rule_ps", 5000);
`else
        if (bench_integer("reference_delay_ps", 0) != 0 || bench_integer("reference_jitter_ps", 0) != 0)
            bench_fail("bench", "the netlist has no crossing PLL model to inject the reference delay into");
`endif
    end

    task automatic check_crossing_pll();
`ifndef NETLIST
        bench_note($sformatf("crossing PLL: %0d phase steps taken, %0d PHASESTEP rule violations",
                             `CROSSING_PLL.phase_steps, `CROSSING_PLL.phase_violations));
        if (`CROSSING_PLL.phase_violations != 0)
            bench_fail("pll_phase", $sformatf("%0d PHASESTEP pulses broke the 5 ns rules of the PLL model", `CROSSING_PLL.phase_violations));
`endif
    endtask

    // With the reference near a window edge the core must stay in reset until the scan.
    task automatic expect_not_ready();
        int seen = 0;
        int reads = 0;
        longint limit = $time + longint'(1e6 * bench_real("not_ready_us", 0.0));
        while ($time < limit) begin
            access(1'b0, CLOCK_STATUS, 0);
            reads++;
            if (!access_error) seen |= access_data;
            if (!access_error && access_data[2]) begin
                bench_fail("grid_start", $sformatf("core ready at %0d ns before the phase scan, CLOCK_STATUS 0x%02x", $time / 1000, access_data));
                break;
            end
            repeat (25) @(posedge oscillator);
        end
        bench_note($sformatf("CLOCK_STATUS read %0d times before the phase scan, bits seen 0x%02x", reads, seen));
    endtask

    task automatic phase_scan(input int start_phase);
        longint started = $time;
        bench_phase_scan_start(host_port, start_phase, $time);
        while (bench_phase_scan_running($time)) #100ns;
        bench_observe(1, started, $time, 0);
        run_value = 0;
    endtask

    task automatic finish_phase_check();
        while (bench_phase_check_running($time)) #100ns;
    endtask

    // The delay moves one tap every 16 system cycles, so the host polls the busy bit.
    task automatic receive_delay(input int port, input int taps);
        int address = PORT_RECEIVE_DELAY + PORT_STRIDE * port;
        longint started;
        access(1'b1, address, taps & 'hFF);
        if (access_error) begin
            bench_fail("register", $sformatf("PORT_RECEIVE_DELAY write of %0d to port %s refused", taps, port ? "B" : "A"));
            return;
        end
        started = access_start;
        bench_receive_delay_written(port, access_start, taps);
        wait_register(address, 'h80000000, 0, 2000, $sformatf("PORT_RECEIVE_DELAY of port %s idle", port ? "B" : "A"));
        bench_receive_delay_settled(port, access_end, taps);
        if ((access_data & 'h7FFFFFFF) != (taps & 'hFF))
            bench_fail("register", $sformatf("PORT_RECEIVE_DELAY of port %s reads 0x%08x after a write of %0d", port ? "B" : "A", access_data, taps));
        bench_note($sformatf("PORT_RECEIVE_DELAY of port %s at %0d taps, idle within %0d ns of the write", port ? "B" : "A", taps,
                             (access_end - started) / 1000));
    endtask

    // PROCEDURES
    // The bench measures the PHY reset stretch against the shortened figures of the simulation.
    initial begin : phy_reset_figures
        wait (opened);
`ifdef PHY_RESET
        bench_phy_reset_cycles(`PHY_RESET, `MDIO_STARTUP);
`endif
    end

    always @(board_reset_n) if (opened) bench_board_edge($time, board_reset_n);

    // Reads a register until its value lies in a range, failing after a number of crossings.
    task automatic wait_within(input int address, input longint low, input longint high, input int crossings, input string what);
        int limit = crossing_now() + crossings;
        forever begin
            access(1'b0, address, 0);
            if (!access_error && longint'(unsigned'(access_data)) >= low && longint'(unsigned'(access_data)) <= high) break;
            if (crossing_now() >= limit) begin
                bench_fail("register", $sformatf("%s: 0x%06x reads %0d, expected %0d to %0d", what, address, access_data, low, high));
                break;
            end
            repeat (25) @(posedge oscillator);
        end
    endtask

    // board_reset_n low for the given time, then the PHY reset pins and the first MDIO frame after
    // them. The power-up domain clears the readout settings, which the host writes again.
    task automatic board_reset(input longint low_ps);
        longint limit;
        bench_board_reset_begin();
        core_up = 1'b0;
        bench_readout_restart($time);
        board_reset_n = 1'b0;
        #(low_ps);
        board_reset_n = 1'b1;
        limit = $time + 1000us;
        while (!bench_board_reset_checked($time) && $time < limit) #1us;
        if ($time >= limit) bench_fail("phy_reset", "no MDIO frame within 1 ms of the board reset");
        configure_readout();
    endtask

    task automatic finish_procedure();
        while (bench_procedure_running($time)) #100ns;
    endtask

    task automatic perform_procedure(input int index, input int code, input longint first, input longint second, input longint third);
        longint limit;

        case (code)
            CENTRE_RECEIVE_DELAY: begin
                bench_centring_start(int'(first), $time);
                finish_procedure();
            end
            PHY_STOP_PREAMBLE: bench_phy_stop_preamble(int'(first), 1000 * second, int'(third));
            RACE_SEARCH_CONTROL: begin
                bench_race_start(int'(first), int'(second), bench_event_text(index, 2) == "search", $time);
                finish_procedure();
                run_value = 1;
            end
            FRAME_FIFO_FILL: begin
                bench_fifo_fill_start(int'(first), int'(second), $time);
                finish_procedure();
            end
            DELAY_DATAGRAM: begin
                limit = $time + 500us;
                bench_delay_datagram(bench_event_real(index, 0));
                while (!bench_datagram_held($time) && $time < limit) #100ns;
                if ($time >= limit) bench_fail("bench", "no readout datagram left the board within 500 us to be held back");
            end
            CLOCK_PERIOD: bench_clock_period(bench_event_real(index, 0), int'(second), int'(third), $time);
            EXPECT_WITHIN: wait_within(int'(first), second, third, 0, $sformatf("event on line %0d", bench_event_line(index)));
            WAIT_WITHIN: wait_within(int'(first), second, third,
                                     bench_event_arguments(index) > 3 ? int'(bench_event_argument(index, 3)) : 4000,
                                     $sformatf("event on line %0d", bench_event_line(index)));
            BOARD_RESET: board_reset(1000 * first);
            RUN_FOR: wait_crossing(crossing_now() + int'(first));
            default: bench_fail("bench", $sformatf("event on line %0d has no action", bench_event_line(index)));
        endcase
    endtask

    // EVENTS
    task automatic perform(input int index);
        int code = bench_event_action(index);
        int arguments = bench_event_arguments(index);
        longint first = arguments > 0 ? bench_event_argument(index, 0) : 0;
        longint second = arguments > 1 ? bench_event_argument(index, 1) : 0;
        longint third = arguments > 2 ? bench_event_argument(index, 2) : 0;
        int data;
        int address;
        bench_note($sformatf("event on line %0d at crossing %0d", bench_event_line(index), crossing_now()));
        if (code >= CENTRE_RECEIVE_DELAY) begin
            perform_procedure(index, code, first, second, third);
            return;
        end else if (code >= DRIFT) begin
            perform_lane_event(index, code);
            return;
        end

        case (code)
            FLIP: bench_lane_action(code, int'(first), arguments > 1 ? real'(second) : 2048.0);
            FLIP_BC0: bench_flip_bc0(int'(first), arguments > 1 ? int'(second) : 'h800, arguments > 2 ? int'(third) : 0,
                                     arguments > 3 ? int'(bench_event_argument(index, 3)) : 1);
            SHIFT, PHASE: bench_lane_action(code, int'(first), bench_event_real(index, 1));
            STOP: if (arguments > 1) bench_lane_hold(int'(first), int'(second), int'(third));
                  else bench_lane_action(code, int'(first), 0.0);
            START: bench_lane_action(code, int'(first), 0.0);
            RESYNC: if (arguments > 0) resync_at(int'(first)); else resync();
            HOST_RESYNC: if (arguments > 0) host_resync_at(int'(first)); else host_resync();
            MARKERS: bench_markers(int'(first), $time);
            RELOCK: begin
                write(LANE_CONTROL + LANE_STRIDE * int'(first), read_slot[first] | 'h100);
                bench_lane_relock(int'(first), access_start, access_end);
            end
            SOFT_RESET_ACTION: begin
                write(SOFT_RESET, int'(first));
                bench_note($sformatf("SOFT_RESET 0x%x written, reply at %0d ns on crossing %0d", first, access_end / 1000,
                                     bench_crossing(access_end)));
                if (first & 3) bench_readout_restart($time);
                // The core-ready flag falls only some cycles after the reply, so the host stops
                // polling core registers and waits out the reset before it brings the core up.
                if (first & 2) begin
                    core_up = 1'b0;
                    repeat (200) @(posedge crossing_clock);
                end
                // A system reset clears the readout settings with the rest of the system block.
                if (first & 1) configure_readout();
            end
            RUN: set_run(int'(first));
            WRITE: begin
                access(1'b1, int'(first), int'(second));
                if (!access_error) bench_spy_write(int'(first), int'(second), access_start, access_end);
                if (!access_error && (first == PORT_RECEIVE_DELAY || first == PORT_RECEIVE_DELAY + PORT_STRIDE))
                    bench_receive_delay_written(int'(first != PORT_RECEIVE_DELAY), access_start, int'(second));
                if (access_error != (third != 0))
                    bench_fail("register", $sformatf("write to 0x%06x: error %0d, expected %0d", first, access_error, third));
            end
            EXPECT: expect_register(int'(first), int'(second), int'(third), "expect");
            RESTART: begin
                bring_up();
                configure();
                resync();
                clear_counters();
                set_run(1);
            end
            CALIBRATE: calibrate();
            COMPARE: bench_compare(int'(first), $time);
            TABLE_WRITE: begin
                access(1'b1, int'(first), int'(second));
                if (access_error != (third != 0))
                    bench_fail("register", $sformatf("table write to 0x%06x: error %0d, expected %0d", first, access_error, third));
                if (!access_error) bench_table_write(int'(first), int'(second), access_start, access_end);
            end
            EXPECT_COUNTER: begin
                address = int'(second) + LANE_STRIDE * int'(first);
                read(address, data);
                if (arguments > 3 && data < third)
                    bench_fail("register", $sformatf("lane %0d counter 0x%06x reads %0d, expected at least %0d",
                                                     first, address, data, third));
                if (arguments <= 3 && data != third)
                    bench_fail("register", $sformatf("lane %0d counter 0x%06x reads %0d, expected %0d",
                                                     first, address, data, third));
            end
            CLEAR_COUNTERS: clear_counters();
            EXPECT_READ_SLOTS:
                for (int lane = 0; lane < 30; lane++)
                    if (!bench_lane_stopped(lane))
                        expect_register(LANE_CONTROL + LANE_STRIDE * lane, 3, read_slot[lane], $sformatf("lane %0d read slot", lane));
            EXPECT_ARRIVAL_STEP: begin
                read(LANE_STATUS + LANE_STRIDE * int'(first), data);
                if (((data >> 20) & 'hF) != (arrival[first] + int'(second) + 12) % 12)
                    bench_fail("register", $sformatf("lane %0d arrival %0d, expected %0d moved by %0d",
                                                     first, (data >> 20) & 'hF, arrival[first], second));
            end
            EXPECT_LOCKED: expect_register(LANE_LOCKED, 1 << first, second << first, $sformatf("lane %0d locked", first));
            EXPECT_ACTIVE: expect_register(LANE_ACTIVE, 1 << first, second << first, $sformatf("lane %0d active", first));
            WAIT_ACTIVE: begin
                wait_register(LANE_ACTIVE, 1 << first, second << first, arguments > 2 ? int'(third) : 3 * orbit + 3000,
                              $sformatf("lane %0d active", first));
                bench_note($sformatf("lane %0d read with LANE_ACTIVE %0d on crossing %0d", first, second, bench_crossing(access_end)));
            end
            EXPECT_TABLE: expect_register(int'(first), -1, bench_table_read(int'(first)), "table word as loaded");
            EXPECT_SAME_ALIGNMENT: begin
                read(LANE_STATUS + LANE_STRIDE * int'(first), data);
                read(LANE_STATUS + LANE_STRIDE * int'(second), address);
                if (((data >> 16) & 'hF) != ((address >> 16) & 'hF))
                    bench_fail("register", $sformatf("lane %0d bit alignment %0d differs from lane %0d with the same skew, %0d",
                                                     first, (data >> 16) & 'hF, second, (address >> 16) & 'hF));
            end
            EVENT_COUNTER_RESET: bench_note($sformatf("EVENT_COUNTER_RESET on crossing %0d", bench_fast_command(16)));
            EXPECT_ACCEPTS: begin
                int minimum;
                int maximum;
                read(ACCEPT_COUNT, data);
                bench_accepts(access_start, access_end, minimum, maximum);
                if (data < minimum || data > maximum)
                    bench_fail("register", $sformatf("ACCEPT_COUNT reads %0d, expected %0d to %0d", data, minimum, maximum));
                else bench_note($sformatf("ACCEPT_COUNT %0d", data));
            end
            CLOCK_STOP: begin
                core_up = 1'b0;
                if (arguments > 1) bench_clock_stop_after(int'(first), int'(second), $time);
                else bench_clock_stop(int'(first));
                bench_readout_restart($time);
            end
            EXPECT_REFUSED: begin
                access(1'b0, int'(first), 0);
                if (!access_error) bench_fail("register", $sformatf("read of 0x%06x was answered, expected a bus error", first));
            end
            PHY_STOP: bench_phy_stop(int'(first), $time, 1000 * second, arguments > 2 ? int'(third) : -1);
            SCENARIO: begin
                bench_scenario(bench_event_text(index, 0), arguments > 1 ? int'(second) : 0, $time);
                while (bench_scenario_running($time)) #100ns;
                // The replay scenario resets the system block, readout settings included.
                if (bench_event_text(index, 0) == "soft_reset_replay") begin
                    bench_readout_restart($time);
                    configure_readout();
                end
            end
            TRAFFIC: bench_traffic(int'(first), int'(second));
            HOST_PORT: host_port = int'(first);
            SPY_READBACK: spy_readback(arguments > 1 ? int'(second) : 0, int'(first));
            FLIP_SPAN: bench_flip_span(int'(first), int'(second), int'(third), arguments > 3 ? int'(bench_event_argument(index, 3)) : 1);
            EXPECT_CLEARED: begin
                longint clear_start;
                longint clear_end;
                int minimum;
                int maximum;
                write(CORE_CONTROL, run_value | 4);
                clear_start = access_start;
                clear_end = access_end;
                bench_counters_cleared(clear_start, clear_end);
                repeat (int'(third)) @(posedge oscillator);
                address = int'(second) + LANE_STRIDE * int'(first);
                read(address, data);
                bench_flip_range(int'(first), int'(second), clear_start, clear_end, access_start, access_end, minimum, maximum);
                if (data < minimum || data > maximum)
                    bench_fail("register", $sformatf("lane %0d counter 0x%06x reads %0d after a clear, expected %0d to %0d",
                                                     first, address, data, minimum, maximum));
                else bench_note($sformatf("lane %0d counter reads %0d after a clear, %0d to %0d possible", first, data, minimum, maximum));
            end
            ACCEPT_BURST: bench_accept_burst(int'(first), int'(second), arguments > 2 ? int'(third) : 0);
            WAIT_READOUT: wait_readout();
            READ_BLOCK: begin
                int handle = bench_host_transfer(host_port, OPCODE_READ_BLOCK, int'(first), int'(second), 0);
                finish_transfer(host_port, handle, $sformatf("block read of %0d words at 0x%06x", second, first));
                // A block that must end early gives its status and stops short of its count.
                if (arguments > 2) begin
                    if (access_status != third || (third != 0) != (access_completed < second))
                        bench_fail("register", $sformatf("block read at 0x%06x ended with status %0d after %0d words, expected status %0d",
                                                         first, access_status, access_completed, third));
                    else bench_note($sformatf("block read at 0x%06x ended with status %0d after %0d words", first, access_status,
                                              access_completed));
                end else if (access_status != 0 || access_completed != second)
                    bench_fail("register", $sformatf("block read at 0x%06x ended with status %0d after %0d words",
                                                     first, access_status, access_completed));
            end
            PHY_FAULT: bench_phy_fault(index, $time);
            FIRST_CYCLE:
                if (bench_event_text(index, 0) == "phy") first_cycle_phy(int'(second));
                else if (bench_event_text(index, 0) == "system") first_cycle_system(int'(second));
                else if (bench_event_text(index, 0) == "core") first_cycle_core(0, 4000);
                else if (bench_event_text(index, 0) == "clock") first_cycle_core(int'(second), 4000);
                else bench_fail("bench", $sformatf("event on line %0d names no reset domain", bench_event_line(index)));
            PHASE_SCAN: begin
                core_up = 1'b0;
                bench_readout_restart($time);
                read(REFERENCE_PHASE, data);
                phase_scan(int'(signed'(data[7:0])));
                finish_phase_check();
            end
            WAIT_VALUE: begin
                wait_register(int'(first), int'(second), int'(third), arguments > 3 ? int'(bench_event_argument(index, 3)) : 4000,
                              $sformatf("event on line %0d", bench_event_line(index)));
                if ((first == PORT_RECEIVE_DELAY || first == PORT_RECEIVE_DELAY + PORT_STRIDE) && !access_data[31])
                    bench_receive_delay_settled(int'(first != PORT_RECEIVE_DELAY), access_end, int'(signed'(access_data[7:0])));
            end
            CORE_DOWN: begin
                core_up = 1'b0;
                bench_readout_restart($time);
            end
            RECEIVE_DELAY: receive_delay(int'(first), int'(second));
            default: bench_fail("bench", $sformatf("event on line %0d has no action", bench_event_line(index)));
        endcase
    endtask

    // LANE WORD CHECKS
    task automatic perform_lane_event(input int index, input int code);
        int arguments = bench_event_arguments(index);
        longint first = arguments > 0 ? bench_event_argument(index, 0) : 0;
        longint second = arguments > 1 ? bench_event_argument(index, 1) : 0;
        int data;
        case (code)
            DRIFT: bench_lane_action(code, int'(first), arguments > 1 ? bench_event_real(index, 1) : 1.0);
            EXPECT_LANE_ERRORS: expect_lane_errors(int'(first));
            EXPECT_COMMAND_ERRORS: begin
                read(COMMAND_ERRORS, data);
                bench_check_command_errors(access_start, access_end, data);
            end
            FLIP_ACCEPTS: void'(bench_flip_accepts(int'(first), arguments > 1 ? int'(second) : 'h400));
            TOGGLE: bench_lane_action(code, int'(first), arguments > 1 ? real'(second) : -1.0);
            // The host waits without reading LANE_ACTIVE, so a lane may leave and regain lock unseen.
            QUIET: begin
                int target = crossing_now() + int'(first);
                while (crossing_now() < target) repeat (25) @(posedge oscillator);
            end
            default: bench_fail("bench", $sformatf("event on line %0d has no action", bench_event_line(index)));
        endcase
    endtask

    // FRAME_ERRORS to MARGIN_ERRORS come in one block read, WORD_ERRORS alone past the unmapped offset 6.
    task automatic expect_lane_errors(input int lane);
        int handle;
        longint started;
        int counters [4];
        handle = bench_host_transfer(host_port, OPCODE_READ_BLOCK, FRAME_ERRORS + LANE_STRIDE * lane, 4, 0);
        finish_transfer(host_port, handle, $sformatf("error counters of lane %0d", lane));
        started = access_start;
        if (access_status != 0 || access_completed != 4)
            bench_fail("access", $sformatf("error counters of lane %0d: status %0d after %0d words", lane, access_status, access_completed));
        for (int counter = 0; counter < 4; counter++) counters[counter] = bench_host_word(host_port, handle, counter);
        read(WORD_ERRORS + LANE_STRIDE * lane, counters[3]);
        bench_check_lane_errors(lane, started, access_end, counters[0], counters[1], counters[2], counters[3]);
    endtask

    // WORD_ERRORS of the lanes that no event touched must read zero, and COMMAND_ERRORS must hold the
    // dropped command words and inactive crossings since the last clear.
    task automatic check_word_errors();
        int data;
        for (int lane = 0; lane < 30; lane++) begin
            if (bench_lane_disturbed(lane)) continue;
            read(WORD_ERRORS + LANE_STRIDE * lane, data);
            if (data != 0)
                bench_fail("register", $sformatf("lane %0d WORD_ERRORS: 0x%06x reads 0x%08x, expected 0", lane,
                                                 WORD_ERRORS + LANE_STRIDE * lane, data));
        end
        read(COMMAND_ERRORS, data);
        bench_check_command_errors(access_start, access_end, data);
    endtask

    // Error counters of the lanes that no event touched must stay at zero. Each lane's registers
    // come in one block read, and ports A and B read alternate lanes at the same time.
    task automatic check_clean_lanes();
        int handle [2];
        int data;
        string names [4] = '{"frame errors", "parity errors", "lock losses", "margin errors"};
        for (int first = 0; first < 30; first += 2) begin
            for (int port = 0; port < 2; port++)
                handle[port] = bench_lane_disturbed(first + port) ? -1
                             : bench_host_transfer(port, OPCODE_READ_BLOCK, LANE_CONTROL + LANE_STRIDE * (first + port), 6, 0);
            for (int port = 0; port < 2; port++) begin
                if (handle[port] < 0) continue;
                finish_transfer(port, handle[port], $sformatf("registers of lane %0d", first + port));
                if (access_status != 0 || access_completed != 6) begin
                    bench_fail("access", $sformatf("registers of lane %0d: status %0d after %0d words", first + port,
                                                   access_status, access_completed));
                    continue;
                end
                for (int counter = 0; counter < 4; counter++) begin
                    data = bench_host_word(port, handle[port], FRAME_ERRORS - LANE_CONTROL + counter);
                    if (data & 'hFFFF)
                        bench_fail("register", $sformatf("lane %0d %s: 0x%06x reads 0x%08x, expected 0", first + port, names[counter],
                                                         FRAME_ERRORS + counter + LANE_STRIDE * (first + port), data));
                end
            end
        end
    endtask

    // Each port's status and frame counters come in one block read through that port, both ports
    // at the same time. The block runs from PORT_STATUS to BURSTS_UNFRAMED.
    task automatic check_ports();
        int handle [2];
        for (int port = 0; port < 2; port++)
            handle[port] = bench_host_transfer(port, OPCODE_READ_BLOCK, PORT_STATUS + PORT_STRIDE * port, 8, 0);
        for (int port = 0; port < 2; port++) begin
            finish_transfer(port, handle[port], $sformatf("status and counters of port %s", port ? "B" : "A"));
            if (access_status != 0 || access_completed != 8)
                bench_fail("access", $sformatf("status and counters of port %s: status %0d after %0d words", port ? "B" : "A",
                                               access_status, access_completed));
            bench_ethernet_final($time, port, bench_host_word(port, handle[port], 0), bench_host_word(port, handle[port], 1),
                                 bench_host_word(port, handle[port], 2), bench_host_word(port, handle[port], 3),
                                 bench_host_word(port, handle[port], 4), bench_host_word(port, handle[port], 7));
        end
    endtask

    // HOST PROCEDURE
    initial begin : host
        string case_path;
        string mode;
        string overrides;
        int run_start;
        int data;
        int address;
        longint time_limit;

        if (!$value$plusargs("case=%s", case_path)) begin
            $display("bench: FAIL bench: no +case=<file>");
            $display("RESULT unknown FAIL fired=bench");
            $finish;
        end
        if (!$value$plusargs("mode=%s", mode)) mode = "ci";
        if (!$value$plusargs("set=%s", overrides)) overrides = "";
        if (bench_open(case_path, mode, overrides) != 0) $finish;
        opened = 1'b1;
        bench_lane_probe();
`ifndef NETLIST
        bench_run_probe();
        bench_procedures_open(1);
`else
        bench_procedures_open(0);
`endif
        orbit = bench_orbit();
        for (int lane = 0; lane < 30; lane++) begin
            if (!bench_lane_stopped(lane)) expected_lanes |= 1 << lane;
            if (!bench_lane_disturbed(lane)) clean_lanes |= 1 << lane;
        end

        time_limit = longint'(1e6 * bench_real("time_limit_us", 0.025 * (bench_run_crossings() + 10 * orbit + 6000)
                                                + 0.5 * bench_table_count() + 3000.0));
        fork
            begin : watchdog
                #(time_limit);
                bench_fail("timeout", $sformatf("simulation passed its time limit at crossing %0d", crossing_now()));
                finish_case();
            end
        join_none

        // Power-up and tables
        host_port = bench_integer("host_port", 0);
        power_up();
        configure();
        configure_readout();
        load_tables();
        finish_phase_check();
        read(OUTPUT_DELAY, data);
        bench_note($sformatf("OUTPUT_DELAY %0d", data));
        read(NEIGHBOR_READ_DELAY, data);
        bench_note($sformatf("NEIGHBOR_READ_DELAY %0d", data));
        bench_set_neighbor_read_delay(data & 7);

        // Lock and calibration
        wait_register(LANE_LOCKED, expected_lanes, expected_lanes, bench_integer("lock_crossings", 5 * orbit + 4000), "lanes locked");
        bench_note($sformatf("lanes locked at crossing %0d", crossing_now()));
        calibrate();
        resync();
        clear_counters();

        // Run
        set_run(1);
        run_start = bench_crossing(access_end);
        bench_run_started(run_start);
        bench_compare(1, $time);
        bench_note($sformatf("RUN set at crossing %0d", run_start));

        for (int index = 0; index < bench_event_count(); index++) begin
            wait_crossing(run_start + bench_event_crossing(index));
            perform(index);
        end
        wait_crossing(run_start + bench_run_crossings() + 24);

        // Final checks
        if (bench_integer("counter_check", 1)) check_clean_lanes();
        if (bench_integer("counter_check", 1)) check_word_errors();
        bench_accepts_stop();
        wait_readout();
        read(DROPPED_RECORDS, data);
        read(RECORDS_WRITTEN, address);
        bench_readout_final($time, data, address);
        check_ports();
        expect_register(LANE_LOCKED, clean_lanes, clean_lanes, "lanes locked at the end");
        read(CROSSING_COUNTER, data);
        bench_note($sformatf("CROSSING_COUNTER crossing %0d orbit %0d", data & 'hFFF, data >> 16));
        finish_case();
    end

endmodule
