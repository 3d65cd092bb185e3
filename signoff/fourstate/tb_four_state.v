// Four-state run of the whole board: no unknown output pin or control signal once reset is released.
`timescale 1ps/100fs

module tb_four_state;

    // SETTINGS
    // Times in ps from the release of board_reset_n.
    parameter integer SETTLE = 5_000_000;
    parameter integer CHECKED = 30_000_000;
    parameter integer MDIO_STARTUP = 1250;
    parameter integer PHY_RESET = 250;

    // BOARD PINS
    reg         crossing_clock = 1'b0;
    reg         oscillator = 1'b0;
    reg         phy_a_rx_clock = 1'b0;
    reg         phy_b_rx_clock = 1'b0;
    reg         board_reset_n = 1'b0;
    wire [4:0]  neighbor_out;
    wire [3:0]  sorter_out;
    wire [3:0]  led;
    wire        phy_a_tx_clock;
    wire [3:0]  phy_a_tx_data;
    wire        phy_a_tx_control;
    wire        phy_a_mdc;
    wire        phy_a_mdio;
    wire        phy_a_reset_n;
    wire        phy_b_tx_clock;
    wire [3:0]  phy_b_tx_data;
    wire        phy_b_tx_control;
    wire        phy_b_mdc;
    wire        phy_b_mdio;
    wire        phy_b_reset_n;

    // The board pulls MDIO up, so a released MDIO pin reads high.
    pullup (phy_a_mdio);
    pullup (phy_b_mdio);

    l1mu_top dut (
        .crossing_clock     (crossing_clock),
        .frontend_lane      (24'd0),
        .neighbor_lane      (5'd0),
        .fast_command_lane  (1'b0),
        .neighbor_out       (neighbor_out),
        .sorter_out         (sorter_out),
        .oscillator         (oscillator),
        .board_reset_n      (board_reset_n),
        .geographic_address (5'd9),
        .led                (led),
        .phy_a_rx_clock     (phy_a_rx_clock),
        .phy_a_rx_data      (4'd0),
        .phy_a_rx_control   (1'b0),
        .phy_a_tx_clock     (phy_a_tx_clock),
        .phy_a_tx_data      (phy_a_tx_data),
        .phy_a_tx_control   (phy_a_tx_control),
        .phy_a_mdc          (phy_a_mdc),
        .phy_a_mdio         (phy_a_mdio),
        .phy_a_reset_n      (phy_a_reset_n),
        .phy_b_rx_clock     (phy_b_rx_clock),
        .phy_b_rx_data      (4'd0),
        .phy_b_rx_control   (1'b0),
        .phy_b_tx_clock     (phy_b_tx_clock),
        .phy_b_tx_data      (phy_b_tx_data),
        .phy_b_tx_control   (phy_b_tx_control),
        .phy_b_mdc          (phy_b_mdc),
        .phy_b_mdio         (phy_b_mdio),
        .phy_b_reset_n      (phy_b_reset_n)
    );

    // The PHY reset lasts 10 ms and the PHY configuration waits 20 ms more on the board. Short
    // waits release the PHY resets before the window and let the MDIO master run in it.
    defparam dut.PHY_RESET_CYCLES = PHY_RESET;
    defparam dut.port_a.MDIO_STARTUP_CYCLES = MDIO_STARTUP;
    defparam dut.port_b.MDIO_STARTUP_CYCLES = MDIO_STARTUP;

    // CLOCKS
    // The PHY receive clocks run 100 ppm off the oscillator in opposite directions.
    always #12500 crossing_clock = !crossing_clock;
    always #4000 oscillator = !oscillator;
    always #4000.4 phy_a_rx_clock = !phy_a_rx_clock;
    always #3999.6 phy_b_rx_clock = !phy_b_rx_clock;

    // CHECKS
    integer failures = 0;
    integer samples = 0;
    reg     checking = 1'b0;
    time    release_time = 0;

    task automatic check(input [8*40-1:0] name, input [511:0] value);
        if (^value === 1'bx) begin
            if (failures < 40)
                $display("FAIL %0s unknown at %0t after reset release", name, $time - release_time);
            failures = failures + 1;
        end
    endtask

    always @(negedge dut.system_clock) begin
        if (checking) begin
            samples = samples + 1;

            // OUTPUT PINS
            check("neighbor_out", neighbor_out);
            check("sorter_out", sorter_out);
            check("led", led);
            check("phy_a_tx_clock", phy_a_tx_clock);
            check("phy_a_tx_data", phy_a_tx_data);
            check("phy_a_tx_control", phy_a_tx_control);
            check("phy_a_mdc", phy_a_mdc);
            check("phy_a_mdio", phy_a_mdio);
            check("phy_a_reset_n", phy_a_reset_n);
            check("phy_b_tx_clock", phy_b_tx_clock);
            check("phy_b_tx_data", phy_b_tx_data);
            check("phy_b_tx_control", phy_b_tx_control);
            check("phy_b_mdc", phy_b_mdc);
            check("phy_b_mdio", phy_b_mdio);
            check("phy_b_reset_n", phy_b_reset_n);

            // RESETS AND CLOCK STATUS
            check("power_up_reset", dut.power_up_reset);
            check("system_reset", dut.system_reset);
            check("core_reset", dut.core_reset);
            check("right_reset", dut.right_reset);
            check("phy_a_rx_reset", dut.phy_a_rx_reset);
            check("phy_b_rx_reset", dut.phy_b_rx_reset);
            check("crossing_lock", dut.crossing_lock);
            check("system_lock", dut.system_lock);
            check("grid_good", dut.grid_good);
            check("right_grid_good", dut.right_grid_good);
            check("core_ready", dut.core_ready);
            check("slot", dut.slot);
            check("slot_right", dut.slot_right);

            // TIMING UNIT
            check("timing.grid_slot", dut.timing.grid_slot);
            check("timing.search_start", dut.timing.search_start);
            check("timing.counter_set", dut.timing.counter_set);
            check("timing.resync", dut.timing.resync);
            check("timing.resync_active", dut.timing.resync_active);
            check("timing.accept", dut.timing.accept);
            check("timing.spy_trigger", dut.timing.spy_trigger);

            // TRANSMIT LOAD
            check("neighbor_load_slot", dut.transmitters.neighbor_load_slot);
            check("sorter_load_slot", dut.transmitters.sorter_load_slot);
            check("neighbor_quiet", dut.transmitters.neighbor_quiet);
            check("sorter_quiet", dut.transmitters.sorter_quiet);
            check("neighbor_frame", dut.transmitters.neighbor_frame);
            check("sorter_frame", dut.transmitters.sorter_frame);
            check("neighbor_group", dut.transmitters.neighbor_group);
            check("sorter_group", dut.transmitters.sorter_group);

            // REGISTER BUS AND BRIDGE
            check("bus.state", dut.bus.state);
            check("bus.owner_valid", dut.bus.owner_valid);
            check("bus.owner", dut.bus.owner);
            check("host_a_granted", dut.host_a_granted);
            check("host_b_granted", dut.host_b_granted);
            check("soft_reset", dut.soft_reset);
            check("bridge.system_state", dut.bridge.system_state);
            check("bridge.core_state", dut.bridge.core_state);
            check("registers.state", dut.registers.state);
            check("registers.run", dut.registers.run);

            // READOUT
            check("readout.registers.state", dut.readout.registers.state);
            check("event_valid", dut.event_valid);
            check("event_records", dut.event_records);
            check("packer.state", dut.packer.state);
            check("readout_a_valid", dut.readout_a_valid);
            check("readout_b_valid", dut.readout_b_valid);

            // ETHERNET PORTS
            check("port_a.mac.receiver.state", dut.port_a.mac.receiver.state);
            check("port_a.mac.transmitter.state", dut.port_a.mac.transmitter.state);
            check("port_a.packets.receiver.state", dut.port_a.packets.receiver.state);
            check("port_a.protocol.state", dut.port_a.protocol.state);
            check("port_a.packets.transmitter.state", dut.port_a.packets.transmitter.state);
            check("phy_a_mdio_enable", dut.phy_a_mdio_enable);
            check("host_a_claim", dut.host_a_claim);
            check("host_a_request", dut.host_a_request);
            check("port_b.mac.receiver.state", dut.port_b.mac.receiver.state);
            check("port_b.mac.transmitter.state", dut.port_b.mac.transmitter.state);
            check("port_b.packets.receiver.state", dut.port_b.packets.receiver.state);
            check("port_b.protocol.state", dut.port_b.protocol.state);
            check("port_b.packets.transmitter.state", dut.port_b.packets.transmitter.state);
            check("phy_b_mdio_enable", dut.phy_b_mdio_enable);
            check("host_b_claim", dut.host_b_claim);
            check("host_b_request", dut.host_b_request);
        end
    end

    // RELEASE TIMES
    always @(negedge dut.power_up_reset) $display("power_up_reset released at %0t", $time - release_time);
    always @(negedge dut.system_reset) $display("system_reset released at %0t", $time - release_time);
    always @(negedge dut.core_reset) $display("core_reset released at %0t", $time - release_time);
    always @(negedge dut.right_reset) $display("right_reset released at %0t", $time - release_time);
    always @(negedge dut.phy_a_rx_reset) $display("phy_a_rx_reset released at %0t", $time - release_time);
    always @(negedge dut.phy_b_rx_reset) $display("phy_b_rx_reset released at %0t", $time - release_time);

    // MDIO ACTIVITY
    integer frames = 0;

    always @(posedge dut.port_a.mac.management.active)
        if (checking) frames = frames + 1;

    // A check window that only sees reset proves nothing, so every domain must be out of reset.
    task automatic expect_released(input [8*40-1:0] name, input value);
        if (value !== 1'b0) begin
            $display("FAIL %0s still %b when the check starts", name, value);
            failures = failures + 1;
        end
    endtask

    task automatic expect_high(input [8*40-1:0] name, input value);
        if (value !== 1'b1) begin
            $display("FAIL %0s is %b when the check starts", name, value);
            failures = failures + 1;
        end
    endtask

    // SEQUENCE
    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1_000_000;
        board_reset_n = 1'b1;
        release_time = $time;
        #(SETTLE);

        expect_released("power_up_reset", dut.power_up_reset);
        expect_released("system_reset", dut.system_reset);
        expect_released("core_reset", dut.core_reset);
        expect_released("right_reset", dut.right_reset);
        expect_released("phy_a_rx_reset", dut.phy_a_rx_reset);
        expect_released("phy_b_rx_reset", dut.phy_b_rx_reset);
        expect_high("phy_a_reset_n", phy_a_reset_n);
        expect_high("phy_b_reset_n", phy_b_reset_n);

        checking = 1'b1;
        #(CHECKED);
        checking = 1'b0;

        // The window must also cover MDIO frames of the PHY configuration.
        if (frames == 0) begin
            $display("FAIL no MDIO frame started in the window");
            failures = failures + 1;
        end

        $display("%0d samples and %0d MDIO frames from %0d to %0d us after reset release", samples, frames,
                 SETTLE / 1_000_000, (SETTLE + CHECKED) / 1_000_000);
        $display("%0d passed, %0d failed", failures == 0, failures != 0);
        $finish;
    end

endmodule
