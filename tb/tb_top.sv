`timescale 1ps/1ps

`ifndef SYSTEM_CLOCK
`define SYSTEM_CLOCK dut.system_clock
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
    import "DPI-C" function int bench_fast_command(input int bits);
    import "DPI-C" function void bench_accepts(input longint start, input longint finish, output int minimum, output int maximum);
    import "DPI-C" function void bench_clock_stop(input int crossings);
    import "DPI-C" function void bench_output(input longint now, input int pins);
    import "DPI-C" function int bench_event_count();
    import "DPI-C" function int bench_event_crossing(input int index);
    import "DPI-C" function int bench_event_action(input int index);
    import "DPI-C" function int bench_event_line(input int index);
    import "DPI-C" function int bench_event_arguments(input int index);
    import "DPI-C" function longint bench_event_argument(input int index, input int position);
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

    // ACTIONS
    localparam int FLIP = 1, FLIP_BC0 = 2, SHIFT = 3, STOP = 4, START = 5, PHASE = 6;
    localparam int RESYNC = 7, RELOCK = 8, SOFT_RESET_ACTION = 9, RUN = 10, WRITE = 11, EXPECT = 12;
    localparam int RESTART = 13, CALIBRATE = 14, COMPARE = 15, TABLE_WRITE = 16, EXPECT_COUNTER = 17;
    localparam int CLEAR_COUNTERS = 18, EXPECT_READ_SLOTS = 19, EXPECT_ARRIVAL_STEP = 20;
    localparam int EXPECT_LOCKED = 21, EXPECT_ACTIVE = 22, WAIT_ACTIVE = 23, HOST_RESYNC = 24;
    localparam int EXPECT_TABLE = 25, EXPECT_SAME_ALIGNMENT = 26, EVENT_COUNTER_RESET = 27, EXPECT_ACCEPTS = 28;
    localparam int CLOCK_STOP = 29, EXPECT_REFUSED = 30;

    localparam int ACCESS_LIMIT = 20000;   // system cycles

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

    l1mu_top dut (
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
    always #4000 oscillator = ~oscillator;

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

    // HOST REGISTER PORT
    logic        host_request = 1'b0;
    logic        host_write = 1'b0;
    logic [23:0] host_address = '0;
    logic [31:0] host_write_data = '0;

    // The forces are repeated on every change, because a force takes the value of its expression
    // only when it executes in Verilator.
    task automatic drive_host_port();
        force dut.host_request = host_request;
        force dut.host_write = host_write;
        force dut.host_address = host_address;
        force dut.host_write_data = host_write_data;
`ifdef NETLIST
        // In the synthesized netlist some named host wires are only aliases of the tie-off cells'
        // outputs, which the register bus reads directly, so those outputs are forced as well.
        force dut.host_idle = {host_request, host_write, host_address, host_write_data};
`endif
    endtask

    initial drive_host_port();

    longint access_start;
    longint access_end;
    int     access_data;
    bit     access_error;
    int     access_cycles;

    task automatic access(input bit write, input int address, input int data);
        int cycles = 0;
        @(negedge `SYSTEM_CLOCK);
        access_start = $time;
        host_write = write;
        host_address = address[23:0];
        host_write_data = data;
        host_request = 1'b1;
        drive_host_port();
        do begin
            @(negedge `SYSTEM_CLOCK);
            cycles++;
        end while (!dut.host_done && cycles < ACCESS_LIMIT);
        if (!dut.host_done) begin
            bench_fail("timeout", $sformatf("register access to 0x%06x never ended", address));
            finish_case();
        end
        access_data = dut.host_read_data;
        access_error = dut.host_error;
        access_cycles = cycles;
        host_request = 1'b0;
        drive_host_port();
        @(negedge `SYSTEM_CLOCK);
        access_end = $time;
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
        else bench_observe(0, access_start, access_end, longint'(access_data));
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
        board_reset_n = 1'b0;
        #1us;
        board_reset_n = 1'b1;
        repeat (bench_integer("system_start_cycles", 2000)) @(posedge oscillator);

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

    task automatic load_tables();
        int count = bench_table_count();
        longint started = $time;
        set_run(0);
        for (int index = 0; index < count; index++)
            write(bench_table_address(index), bench_table_data(index));
        bench_note($sformatf("%0d table writes took %0d ns", count, ($time - started) / 1000));
    endtask

    // CALIBRATION

    // The fast-command lane gets the slot that starts 2 to 5 unit intervals after its arrival, which
    // fixes the reference time. Data lanes get the slot farthest from both margin limits, so that a
    // later eye search that moves a word by a unit interval cannot raise a margin error.
    task automatic calibrate();
        int status;
        int distance;
        int best;
        for (int lane = 0; lane < 30; lane++) begin
            if (bench_lane_stopped(lane)) continue;
            read(LANE_STATUS + LANE_STRIDE * lane, status);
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
            write(LANE_CONTROL + LANE_STRIDE * lane, read_slot[lane]);
        end
        bench_set_read_slot(read_slot[29]);
        bench_note($sformatf("fast-command arrival %0d, read slot %0d", arrival[29], read_slot[29]));
    endtask

    // RESYNC
    task automatic wait_resync();
        wait_register(CORE_STATUS, 'hC, 'h4, 2 * orbit + 200, "resync finished and counter set");
        wait_register(LANE_ACTIVE, clean_lanes, clean_lanes, 2 * orbit + 200, "lanes active after resync");
    endtask

    task automatic resync();
        int crossing = bench_fast_command(2);
        bench_note($sformatf("RESYNC on crossing %0d", crossing));
        while (crossing_now() < crossing + 4) @(posedge crossing_clock);
        wait_resync();
    endtask

    task automatic host_resync();
        write(CORE_CONTROL, run_value | 2);
        repeat (4) @(posedge crossing_clock);
        wait_resync();
    endtask

    task automatic clear_counters();
        write(CORE_CONTROL, run_value | 4);
    endtask

    task automatic bring_up();
        wait_register(CLOCK_STATUS, 'h17, 'h17, 4000, "core ready");
        core_up = 1'b1;
        wait_register(LANE_LOCKED, clean_lanes, clean_lanes, bench_integer("lock_crossings", 5 * orbit + 4000), "lanes locked");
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

        case (code)
            FLIP, FLIP_BC0: bench_lane_action(code, int'(first), arguments > 1 ? real'(second) : 2048.0);
            SHIFT, PHASE: bench_lane_action(code, int'(first), bench_event_real(index, 1));
            STOP, START: bench_lane_action(code, int'(first), 0.0);
            RESYNC: resync();
            HOST_RESYNC: host_resync();
            RELOCK: write(LANE_CONTROL + LANE_STRIDE * int'(first), read_slot[first] | 'h100);
            SOFT_RESET_ACTION: begin
                write(SOFT_RESET, int'(first));
                // The core-ready flag falls only some cycles after the reply, so the host stops
                // polling core registers and waits out the reset before it brings the core up.
                if (first & 2) begin
                    core_up = 1'b0;
                    repeat (200) @(posedge crossing_clock);
                end
            end
            RUN: set_run(int'(first));
            WRITE: begin
                access(1'b1, int'(first), int'(second));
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
            WAIT_ACTIVE: wait_register(LANE_ACTIVE, 1 << first, second << first, arguments > 2 ? int'(third) : 3 * orbit + 3000,
                                       $sformatf("lane %0d active", first));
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
                bench_clock_stop(int'(first));
            end
            EXPECT_REFUSED: begin
                access(1'b0, int'(first), 0);
                // The bench sees the done one cycle after the port raises it, hence 5 for a limit of 4.
                if (!access_error) bench_fail("register", $sformatf("read of 0x%06x was answered while the core is down", first));
                else if (access_cycles > 5)
                    bench_fail("register", $sformatf("read of 0x%06x was refused only after %0d system cycles (%0d ns)",
                                                     first, access_cycles, (access_end - access_start) / 1000));
            end
            default: bench_fail("bench", $sformatf("event on line %0d has no action", bench_event_line(index)));
        endcase
    endtask

    // Error counters of the lanes that no event touched must stay at zero.
    task automatic check_clean_lanes();
        for (int lane = 0; lane < 30; lane++) begin
            if (bench_lane_disturbed(lane)) continue;
            expect_register(FRAME_ERRORS + LANE_STRIDE * lane, 'hFFFF, 0, $sformatf("lane %0d frame errors", lane));
            expect_register(PARITY_ERRORS + LANE_STRIDE * lane, 'hFFFF, 0, $sformatf("lane %0d parity errors", lane));
            expect_register(LOCK_LOSSES + LANE_STRIDE * lane, 'hFFFF, 0, $sformatf("lane %0d lock losses", lane));
            expect_register(MARGIN_ERRORS + LANE_STRIDE * lane, 'hFFFF, 0, $sformatf("lane %0d margin errors", lane));
        end
    endtask

    // HOST PROCEDURE
    initial begin : host
        string case_path;
        string mode;
        string overrides;
        int run_start;
        int data;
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
        orbit = bench_orbit();
        for (int lane = 0; lane < 30; lane++) begin
            if (!bench_lane_stopped(lane)) expected_lanes |= 1 << lane;
            if (!bench_lane_disturbed(lane)) clean_lanes |= 1 << lane;
        end

        time_limit = longint'(1e6 * bench_real("time_limit_us", 0.025 * (bench_run_crossings() + 10 * orbit + 6000)
                                                + 0.5 * bench_table_count()));
        fork
            begin : watchdog
                #(time_limit);
                bench_fail("timeout", $sformatf("simulation passed its time limit at crossing %0d", crossing_now()));
                finish_case();
            end
        join_none

        // Power-up and tables
        power_up();
        configure();
        load_tables();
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
        expect_register(LANE_LOCKED, clean_lanes, clean_lanes, "lanes locked at the end");
        read(CROSSING_COUNTER, data);
        bench_note($sformatf("CROSSING_COUNTER crossing %0d orbit %0d", data & 'hFFF, data >> 16));
        finish_case();
    end

endmodule
