// MAC layer test: RGMII frames both ways, bursts without a start delimiter, frame FIFO side resets and full, MDIO against a PHY model.
`timescale 1ps/100fs

module mac_tb #(
    parameter integer TRANSMIT_CPHASE = 3,
    parameter integer TRANSMIT_FPHASE = 7
);

    // CLOCKS
    // The system clocks come from the board's own system PLL model. The PHY's receive clock runs
    // PPM parts per million fast and leaves the PHY 2 ns after its data, as an RGMII-ID PHY sends it.
    real ppm = 0.0;
    realtime phy_half = 4000.0;

    logic oscillator = 1'b0;
    logic phy_clock = 1'b0;
    logic rx_clock = 1'b0;

    always #4000 oscillator = !oscillator;

    always begin
        #(phy_half);
        phy_clock = !phy_clock;
    end

    always @(phy_clock)
        rx_clock <= #2000 phy_clock;

    wire system_clock;
    wire system_clock_shifted;
    wire system_lock;
    logic clocking_reset = 1'b1;

    board_clocking #(
        .SHIFTED_CPHASE (TRANSMIT_CPHASE),
        .SHIFTED_FPHASE (TRANSMIT_FPHASE)
    ) clocks (
        .crossing_clock       (1'b0),
        .oscillator           (oscillator),
        .power_up_reset       (clocking_reset),
        .scan                 (1'b0),
        .rearm                (1'b0),
        .restart              (1'b0),
        .phase_start          (1'b0),
        .phase_steps          (8'd0),
        .phase_offset         (),
        .phase_busy           (),
        .eclk_left            (),
        .core_clock           (),
        .eclk_right           (),
        .sclk_right           (),
        .system_clock         (system_clock),
        .system_clock_shifted (system_clock_shifted),
        .crossing_lock        (),
        .crossing_lock_system (),
        .system_lock          (system_lock),
        .slot                 (),
        .slot_right           (),
        .grid_good            (),
        .right_grid_good      ()
    );

    // DEVICE
    logic       power_up_reset = 1'b1;
    logic       system_reset = 1'b1;
    logic       rx_reset = 1'b1;
    logic [3:0] rgmii_rx_data = 4'd0;
    logic       rgmii_rx_control = 1'b0;
    wire        rgmii_tx_clock;
    wire [3:0]  rgmii_tx_data;
    wire        rgmii_tx_control;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_enable;
    wire        mdio_line;

    wire [7:0]  receive_data;
    wire        receive_valid;
    wire        receive_last;
    logic       receive_ready = 1'b1;
    logic [7:0] transmit_data = 8'd0;
    logic       transmit_valid = 1'b0;
    logic       transmit_last = 1'b0;
    wire        transmit_ready;

    wire [31:0] frames_received;
    wire [31:0] frames_dropped;
    wire [31:0] bursts_unframed;
    wire [31:0] frames_sent;
    wire        phy_configured;
    logic       mdio_access_write = 1'b0;
    logic [26:0] mdio_access_write_data = 27'd0;
    wire [31:0] mdio_access_read_data;

    ethernet_mac #(
        .MDIO_STARTUP_CYCLES (200)
    ) dut (
        .rgmii_rx_clock         (rx_clock),
        .rgmii_rx_data          (rgmii_rx_data),
        .rgmii_rx_control       (rgmii_rx_control),
        .rgmii_tx_clock         (rgmii_tx_clock),
        .rgmii_tx_data          (rgmii_tx_data),
        .rgmii_tx_control       (rgmii_tx_control),
        .mdc                    (mdc),
        .mdio_out               (mdio_out),
        .mdio_enable            (mdio_enable),
        .mdio_in                (mdio_line),
        .rx_reset               (rx_reset),
        .system_clock           (system_clock),
        .system_clock_shifted   (system_clock_shifted),
        .system_reset           (system_reset),
        .power_up_reset         (power_up_reset),
        .management_reset       (power_up_reset),
        .receive_data           (receive_data),
        .receive_valid          (receive_valid),
        .receive_last           (receive_last),
        .receive_ready          (receive_ready),
        .transmit_data          (transmit_data),
        .transmit_valid         (transmit_valid),
        .transmit_last          (transmit_last),
        .transmit_ready         (transmit_ready),
        .frames_received        (frames_received),
        .frames_dropped         (frames_dropped),
        .bursts_unframed        (bursts_unframed),
        .frames_sent            (frames_sent),
        .phy_configured         (phy_configured),
        .mdio_access_write      (mdio_access_write),
        .mdio_access_write_data (mdio_access_write_data),
        .mdio_access_read_data  (mdio_access_read_data),
        .delay_start            (1'b0),
        .delay_target           (8'd0),
        .delay                  (),
        .delay_busy             ()
    );

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            passed = passed + 1;
            $display("pass  %s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL  %s", name);
        end
    endtask

    // REFERENCE CRC
    // Written the other way round from the RTL: most significant bit first with the plain
    // polynomial, the data bits fed least significant first, the result reflected at the end.
    function automatic logic [31:0] reference_fcs(input logic [7:0] bytes[$]);
        logic [31:0] register = 32'hFFFF_FFFF;
        logic [31:0] reflected;
        foreach (bytes[i])
            for (int b = 0; b < 8; b++) begin
                logic feedback = register[31] ^ bytes[i][b];
                register = {register[30:0], 1'b0};
                if (feedback)
                    register = register ^ 32'h04C1_1DB7;
            end
        for (int b = 0; b < 32; b++)
            reflected[b] = register[31 - b];
        return ~reflected;
    endfunction

    function automatic void random_payload(ref logic [7:0] bytes[$], input int length);
        bytes.delete();
        for (int i = 0; i < length; i++)
            bytes.push_back(8'($urandom));
    endfunction

    // PHY RECEIVE DRIVER
    // One entry per receive clock cycle: RX_ER, RX_DV and the byte.
    logic [9:0] rx_queue[$];
    logic [9:0] rx_current = 10'd0;

    always @(posedge phy_clock) begin
        rx_current = rx_queue.size() != 0 ? rx_queue.pop_front() : 10'd0;
        rgmii_rx_data <= rx_current[3:0];
        rgmii_rx_control <= rx_current[8];
    end

    always @(negedge phy_clock) begin
        rgmii_rx_data <= rx_current[7:4];
        rgmii_rx_control <= rx_current[8] ^ rx_current[9];
    end

    function automatic void frame_bytes(ref logic [7:0] wire_bytes[$], input logic [7:0] payload[$]);
        logic [31:0] fcs = reference_fcs(payload);
        wire_bytes.delete();
        for (int i = 0; i < 7; i++)
            wire_bytes.push_back(8'h55);
        wire_bytes.push_back(8'hD5);
        foreach (payload[i])
            wire_bytes.push_back(payload[i]);
        for (int i = 0; i < 4; i++)
            wire_bytes.push_back(fcs[8 * i +: 8]);
    endfunction

    // Options: corrupt the FCS, raise RX_ER on byte error_at, leave a gap of gap idle bytes.
    task automatic phy_send(input logic [7:0] payload[$], input bit bad_fcs = 0, input int error_at = -1,
                            input int gap = 12);
        logic [7:0] wire_bytes[$];
        frame_bytes(wire_bytes, payload);
        if (bad_fcs)
            wire_bytes[wire_bytes.size() - 3] ^= 8'h01;
        foreach (wire_bytes[i])
            rx_queue.push_back({i == error_at + 8 ? 1'b1 : 1'b0, 1'b1, wire_bytes[i]});
        for (int i = 0; i < gap; i++)
            rx_queue.push_back(10'd0);
    endtask

    // One burst of the given bytes with RX_DV high and no RX_ER.
    task automatic phy_burst(input logic [7:0] bytes[$], input int gap = 12);
        foreach (bytes[i])
            rx_queue.push_back({2'b01, bytes[i]});
        for (int i = 0; i < gap; i++)
            rx_queue.push_back(10'd0);
    endtask

    // A frame as the MAC samples it when every nibble is taken one edge late, as with the receive
    // delay past the data eye. Each byte pairs its own low nibble with the high nibble of the byte
    // before, RX_CTL's rising sample is the falling one before it, so RX_DV lasts one byte longer
    // and that byte carries RX_ER, and the start delimiter reads 0x?D.
    task automatic phy_send_late(input logic [7:0] payload[$], input int gap = 12);
        logic [7:0] wire_bytes[$];
        logic [9:0] previous;
        logic [9:0] current;
        logic       valid;
        frame_bytes(wire_bytes, payload);
        previous = 10'd0;
        for (int k = 0; k <= wire_bytes.size(); k++) begin
            current = k < wire_bytes.size() ? {2'b01, wire_bytes[k]} : 10'd0;
            valid = previous[8] ^ previous[9];
            rx_queue.push_back({valid ^ current[8], valid, current[3:0], previous[7:4]});
            previous = current;
        end
        for (int i = 0; i < gap; i++)
            rx_queue.push_back(10'd0);
    endtask

    // Waits for the PHY queue and, while the reader takes frames, for the expected frames.
    task automatic phy_drain();
        int cycles = 0;
        while (rx_queue.size() != 0)
            @(posedge phy_clock);
        repeat (40) @(posedge system_clock);
        while (expected.size() != 0 && receive_ready && cycles < 5000) begin
            @(posedge system_clock);
            cycles++;
        end
    endtask

    // RECEIVE STREAM CHECKER
    // Every delivered frame must be the next expected one, byte for byte, with last on its end.
    typedef logic [7:0] frame_t[$];
    frame_t expected[$];
    logic [7:0] collected[$];
    frame_t want;
    integer delivered = 0;
    integer receive_errors = 0;
    integer receive_gaps = 0;
    bit random_ready = 0;

    always @(negedge system_clock) begin
        if (system_reset) begin
            collected.delete();
        end else if (receive_valid && receive_ready) begin
            collected.push_back(receive_data);
            if (receive_last) begin
                if (expected.size() == 0) begin
                    if (receive_errors < 5)
                        $display("info  unexpected frame of %0d bytes", collected.size());
                    receive_errors = receive_errors + 1;
                end else begin
                    want = expected.pop_front();
                    if (want != collected) begin
                        if (receive_errors < 5)
                            $display("info  frame %0d differs, %0d bytes against %0d", delivered, collected.size(), want.size());
                        receive_errors = receive_errors + 1;
                    end
                end
                delivered = delivered + 1;
                collected.delete();
            end
        end else if (receive_ready && collected.size() != 0) begin
            receive_gaps = receive_gaps + 1;
        end
    end

    always @(posedge system_clock)
        if (random_ready)
            receive_ready <= ($urandom % 4) != 0;

    // PHY TRANSMIT MONITOR
    // Bytes are rebuilt from both edges of the forwarded clock. Data must be stable 1.2 ns before
    // and after every clock edge at our pins, the RGMII v2.0 figure for a delaying source.
    logic [7:0] tx_captured[$];
    frame_t     tx_frames[$];
    bit         tx_error_frames[$];
    logic [3:0] tx_low;
    logic       tx_enable_low;
    bit         tx_in_frame = 0;
    bit         tx_error_seen = 0;
    integer     tx_idle = 100;
    integer     tx_gap_short = 0;
    integer     tx_timing_errors = 0;
    realtime    tx_last_change = 0;
    realtime    tx_last_edge = 0;

    always @(rgmii_tx_data or rgmii_tx_control) begin
        if ($realtime - tx_last_edge < 1200.0 && $realtime > 0)
            tx_timing_errors = tx_timing_errors + 1;
        tx_last_change = $realtime;
    end

    always @(posedge rgmii_tx_clock or negedge rgmii_tx_clock)
        if ($realtime - tx_last_change < 1200.0 && system_lock)
            tx_timing_errors = tx_timing_errors + 1;

    // RGMII asks for TXC high and low times of at least 3.6 ns at 1000 Mb/s.
    realtime tx_clock_edge = 0;
    realtime tx_shortest_half = 1.0e9;

    always @(posedge rgmii_tx_clock or negedge rgmii_tx_clock) begin
        if (system_lock && tx_clock_edge > 0 && $realtime - tx_clock_edge < tx_shortest_half)
            tx_shortest_half = $realtime - tx_clock_edge;
        tx_clock_edge = $realtime;
    end

    always @(posedge rgmii_tx_clock) begin
        tx_last_edge = $realtime;
        tx_low = rgmii_tx_data;
        tx_enable_low = rgmii_tx_control;
    end

    always @(negedge rgmii_tx_clock) begin
        tx_last_edge = $realtime;
        if (tx_enable_low) begin
            if (!tx_in_frame && tx_idle < 12)
                tx_gap_short = tx_gap_short + 1;
            tx_in_frame = 1;
            tx_idle = 0;
            tx_captured.push_back({rgmii_tx_data, tx_low});
            if (rgmii_tx_control != tx_enable_low)
                tx_error_seen = 1;
        end else begin
            if (tx_in_frame) begin
                tx_frames.push_back(tx_captured);
                tx_error_frames.push_back(tx_error_seen);
                tx_captured.delete();
                tx_error_seen = 0;
            end
            tx_in_frame = 0;
            tx_idle = tx_idle + 1;
        end
    end

    // TRANSMIT STREAM DRIVER
    // The stream is driven and its ready sampled on the falling edge, where both are stable, and a
    // byte moves at the rising edge that follows. A frame with underrun_at >= 0 drops valid for one
    // cycle before that byte.
    task automatic stream_send(input logic [7:0] payload[$], input int underrun_at = -1);
        for (int i = 0; i < payload.size(); i++) begin
            @(negedge system_clock);
            if (i == underrun_at) begin
                transmit_valid = 1'b0;
                @(negedge system_clock);
            end
            transmit_valid = 1'b1;
            transmit_data = payload[i];
            transmit_last = i == payload.size() - 1;
            while (!transmit_ready)
                @(negedge system_clock);
        end
        @(negedge system_clock);
        transmit_valid = 1'b0;
        transmit_last = 1'b0;
    endtask

    // PHY MANAGEMENT MODEL
    // Answers clause 22 frames for PHY address 1 from its register file and logs every write. Bit k
    // of a frame counts from the start bit after the preamble: opcode at 2 and 3, PHY address at 4
    // to 8, register at 9 to 13, turnaround at 14 and 15, data at 16 to 31.
    localparam [4:0] MODEL_PHY = 5'd1;
    logic [15:0] phy_registers [0:31];
    logic [20:0] phy_writes[$];
    integer      phy_ones = 0;
    integer      phy_bit = -1;
    logic [12:0] phy_header = 13'd0;
    logic [14:0] phy_shift = 15'd0;
    logic        phy_drive = 1'b0;
    logic        phy_value = 1'b1;
    integer      mdio_contention = 0;

    initial
        for (int r = 0; r < 32; r++)
            phy_registers[r] = 16'h0000;

    assign mdio_line = mdio_enable ? mdio_out : phy_drive ? phy_value : 1'b1;

    wire phy_reading = phy_header[12] && phy_header[11:10] == 2'b10 && phy_header[9:5] == MODEL_PHY;
    wire phy_writing = phy_header[12] && phy_header[11:10] == 2'b01 && phy_header[9:5] == MODEL_PHY;

    always @(posedge mdc) begin
        if (mdio_enable && phy_drive)
            mdio_contention = mdio_contention + 1;
        if (phy_bit < 0) begin
            if (!mdio_line && phy_ones >= 32)
                phy_bit = 1;
            phy_ones = mdio_line ? phy_ones + 1 : 0;
        end else begin
            if (phy_bit <= 13)
                phy_header = {phy_header[11:0], mdio_line};
            if (phy_bit >= 16 && phy_bit <= 30)
                phy_shift = {phy_shift[13:0], mdio_line};

            // READ ANSWER
            if (phy_reading && phy_bit == 14) begin
                phy_drive <= #10000 1'b1;
                phy_value <= #10000 1'b0;
            end
            if (phy_reading && phy_bit >= 15 && phy_bit <= 30)
                phy_value <= #10000 phy_registers[phy_header[4:0]][30 - phy_bit];

            // END OF FRAME
            if (phy_bit == 31) begin
                if (phy_writing) begin
                    phy_registers[phy_header[4:0]] = {phy_shift, mdio_line};
                    phy_writes.push_back({phy_header[4:0], phy_shift, mdio_line});
                end
                phy_drive <= #10000 1'b0;
                phy_header = 13'd0;
                phy_bit = -1;
            end else begin
                phy_bit = phy_bit + 1;
            end
        end
    end

    // SEQUENCE
    task automatic wait_system(input int cycles);
        repeat (cycles) @(posedge system_clock);
    endtask

    task automatic expect_frame(input logic [7:0] payload[$]);
        expected.push_back(payload);
    endtask

    task automatic mdio_access(input bit write, input logic [4:0] register, input logic [15:0] value);
        @(posedge system_clock);
        mdio_access_write <= 1'b1;
        mdio_access_write_data <= {write, MODEL_PHY, register, value};
        @(posedge system_clock);
        mdio_access_write <= 1'b0;
        wait_system(2);
        while (mdio_access_read_data[31])
            @(posedge system_clock);
    endtask

    task automatic rx_reset_pulse(input int cycles);
        @(negedge rx_clock);
        rx_reset = 1'b1;
        repeat (cycles) @(negedge rx_clock);
        rx_reset = 1'b0;
    endtask

    initial begin : run
        logic [7:0] payload[$];
        integer received_before;
        integer dropped_before;
        integer unframed_before;
        integer delivered_before;
        integer sent_before;
        logic [7:0] burst[$];
        integer lengths[$];
        frame_t sent_frames[$];
        bit good;

        if ($value$plusargs("ppm=%f", ppm))
            phy_half = 4000.0 / (1.0 + ppm * 1.0e-6);
        $display("info  receive clock %0.1f ppm against the oscillator", ppm);

        // POWER-UP
        wait (system_lock);
        @(posedge system_clock);
        clocking_reset <= 1'b0;
        wait_system(8);
        power_up_reset <= 1'b0;
        wait_system(4);
        system_reset <= 1'b0;
        @(negedge rx_clock);
        rx_reset = 1'b0;

        // MDIO POWER-UP CONFIGURATION
        wait (phy_configured || $realtime > 1000us);
        check("PHY configured after power-up", phy_configured);
        check("power-up writes advertise 1000 full only and restart auto-negotiation",
              phy_writes.size() == 3 && phy_writes[0] == {5'd4, 16'h0001} && phy_writes[1] == {5'd9, 16'h0200}
              && phy_writes[2] == {5'd0, 16'h1340});
        wait_system(200);

        // MDIO HOST ACCESS
        mdio_access(1'b1, 5'd22, 16'hBEEF);
        check("host MDIO write reaches the PHY", phy_registers[22] == 16'hBEEF && phy_writes.size() == 4);
        phy_registers[23] = 16'h5A3C;
        mdio_access(1'b0, 5'd23, 16'h0000);
        check("host MDIO read returns the PHY register", mdio_access_read_data == {16'h0000, 16'h5A3C});
        check("no MDIO contention", mdio_contention == 0);

        // GOOD AND BAD FRAMES
        received_before = frames_received;
        dropped_before = frames_dropped;
        unframed_before = bursts_unframed;
        lengths = '{60, 61, 100, 1000, 1518, 64, 333};
        foreach (lengths[i]) begin
            random_payload(payload, lengths[i]);
            phy_send(payload);
            expect_frame(payload);
        end
        random_payload(payload, 200);
        phy_send(payload, 1);
        random_payload(payload, 59);
        phy_send(payload);
        random_payload(payload, 1519);
        phy_send(payload);
        random_payload(payload, 300);
        phy_send(payload, 0, 150);
        random_payload(payload, 80);
        phy_send(payload);
        expect_frame(payload);
        phy_drain();
        $display("info  %0d frames left, %0d errors, %0d received, %0d dropped", expected.size(), receive_errors,
                 frames_received - received_before, frames_dropped - dropped_before);
        check("good frames delivered whole, bad FCS, runt, oversize and RX_ER dropped",
              expected.size() == 0 && receive_errors == 0 && frames_received - received_before == 8
              && frames_dropped - dropped_before == 4 && bursts_unframed == unframed_before);

        // BURSTS WITHOUT A START DELIMITER
        received_before = frames_received;
        dropped_before = frames_dropped;
        unframed_before = bursts_unframed;
        delivered_before = delivered;
        random_payload(payload, 100);
        phy_send_late(payload);
        phy_drain();
        $display("info  %0d received, %0d dropped, %0d unframed", frames_received - received_before,
                 frames_dropped - dropped_before, bursts_unframed - unframed_before);
        check("burst with its start delimiter a nibble late counted once as unframed",
              bursts_unframed - unframed_before == 1 && frames_received == received_before
              && frames_dropped == dropped_before && delivered == delivered_before && receive_errors == 0);

        // The bad first byte is followed by a whole good frame, which the MAC must not look for.
        random_payload(payload, 100);
        frame_bytes(burst, payload);
        burst.push_front(8'h1F);
        phy_burst(burst);
        phy_drain();
        check("burst with a bad first byte counted once as unframed, the frame inside it not taken",
              bursts_unframed - unframed_before == 2 && frames_received == received_before
              && frames_dropped == dropped_before && delivered == delivered_before && receive_errors == 0);

        // Preamble alone one idle byte ahead of a good frame, then a delimiter with nothing after it
        burst = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55};
        phy_burst(burst, 1);
        random_payload(payload, 100);
        phy_send(payload);
        expect_frame(payload);
        burst = '{8'h55, 8'h55, 8'hD5};
        phy_burst(burst);
        random_payload(payload, 64);
        phy_send(payload);
        expect_frame(payload);
        phy_drain();
        check("burst of preamble only counted once as unframed",
              bursts_unframed - unframed_before == 3);
        check("good frames after unframed bursts received whole, a delimiter alone dropped",
              expected.size() == 0 && receive_errors == 0 && frames_received - received_before == 2
              && frames_dropped - dropped_before == 1);

        // BACK TO BACK AT THE MINIMUM GAP WITH A STALLING READER
        random_ready = 1;
        received_before = frames_received;
        for (int i = 0; i < 40; i++) begin
            random_payload(payload, 60 + (i % 3) * 7);
            phy_send(payload);
            expect_frame(payload);
        end
        phy_drain();
        wait_system(200);
        random_ready = 0;
        receive_ready <= 1'b1;
        wait_system(200);
        check("40 frames back to back at a 12-byte gap", expected.size() == 0 && receive_errors == 0
              && frames_received - received_before == 40);

        // FIFO FULL
        receive_ready <= 1'b0;
        received_before = frames_received;
        dropped_before = frames_dropped;
        for (int i = 0; i < 5; i++) begin
            random_payload(payload, 1000);
            phy_send(payload);
            if (i < 4)
                expect_frame(payload);
        end
        phy_drain();
        check("fifth frame of 1,000 bytes dropped at a full FIFO and counted",
              frames_received - received_before == 4 && frames_dropped - dropped_before == 1);
        receive_ready <= 1'b1;
        wait_system(4200);
        check("the four committed frames read whole after the full FIFO", expected.size() == 0 && receive_errors == 0);

        // WRITE-SIDE RESET IN MID-FRAME
        receive_ready <= 1'b0;
        received_before = frames_received;
        dropped_before = frames_dropped;
        unframed_before = bursts_unframed;
        for (int i = 0; i < 2; i++) begin
            random_payload(payload, 400);
            phy_send(payload);
            expect_frame(payload);
        end
        random_payload(payload, 1000);
        phy_send(payload);
        while (rx_queue.size() > 700)
            @(posedge phy_clock);
        rx_reset_pulse(16);
        random_payload(payload, 120);
        phy_send(payload);
        expect_frame(payload);
        phy_drain();
        receive_ready <= 1'b1;
        wait_system(1500);
        check("receive reset in mid-frame drops that frame once, committed frames survive whole",
              expected.size() == 0 && receive_errors == 0 && frames_received - received_before == 3
              && frames_dropped - dropped_before == 1 && bursts_unframed == unframed_before);

        // READ-SIDE RESET WITH COMMITTED FRAMES
        receive_ready <= 1'b0;
        for (int i = 0; i < 3; i++) begin
            random_payload(payload, 500);
            phy_send(payload);
        end
        phy_drain();
        receive_ready <= 1'b1;
        wait_system(30);
        @(posedge system_clock);
        system_reset <= 1'b1;
        wait_system(16);
        system_reset <= 1'b0;
        delivered = 0;
        wait_system(2000);
        check("read-side reset flushes the committed frames", delivered == 0 && collected.size() == 0
              && frames_received == 0 && frames_dropped == 0 && bursts_unframed == 0);
        random_payload(payload, 90);
        phy_send(payload);
        expect_frame(payload);
        phy_drain();
        $display("info  %0d frames left, %0d errors, %0d delivered, %0d received", expected.size(), receive_errors,
                 delivered, frames_received);
        check("reader restarts on a frame boundary after the read-side reset",
              expected.size() == 0 && receive_errors == 0 && delivered == 1 && frames_received == 1);
        check("committed frames stream without a gap while the reader is ready", receive_gaps == 0);

        // TRANSMIT
        sent_before = frames_sent;
        lengths = '{1, 14, 59, 60, 61, 300, 1514};
        tx_frames.delete();
        tx_error_frames.delete();
        foreach (lengths[i]) begin
            random_payload(payload, lengths[i]);
            sent_frames.push_back(payload);
            stream_send(payload);
            if (i % 2 == 1)
                wait_system(30);
        end
        random_payload(payload, 100);
        stream_send(payload, 40);
        wait_system(300);
        good = tx_frames.size() == lengths.size() + 1;
        foreach (sent_frames[i]) begin
            logic [7:0] body[$];
            logic [7:0] frame[$];
            logic [7:0] wanted[$];
            logic [31:0] fcs;
            if (!good)
                break;
            frame = tx_frames[i];
            body = sent_frames[i];
            while (body.size() < 60)
                body.push_back(8'h00);
            fcs = reference_fcs(body);
            wanted = '{};
            for (int b = 0; b < 7; b++)
                wanted.push_back(8'h55);
            wanted.push_back(8'hD5);
            foreach (body[b])
                wanted.push_back(body[b]);
            for (int b = 0; b < 4; b++)
                wanted.push_back(fcs[8 * b +: 8]);
            good = frame == wanted && !tx_error_frames[i];
            if (!good) begin
                $display("info  transmitted frame %0d of %0d bytes is wrong", i, frame.size());
                foreach (frame[b])
                    if (b >= wanted.size() || frame[b] != wanted[b])
                        $display("info  byte %0d is %h", b, frame[b]);
            end
        end
        check("transmit adds preamble, pads to 60 bytes and appends the FCS", good);
        check("underrun ends its frame with TX_ER and is not counted",
              good && tx_error_frames[lengths.size()] && frames_sent - sent_before == lengths.size());
        check("inter-frame gap at least 12 bytes", tx_gap_short == 0);
        check("transmit data stable 1.2 ns around each forwarded clock edge", tx_timing_errors == 0);
        $display("info  shortest transmit clock half period %0.3f ns", tx_shortest_half / 1000.0);
        check("transmit clock high and low for at least 3.6 ns", tx_shortest_half >= 3600.0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "MAC test failed");
        $finish;
    end

    initial begin
        #(20ms);
        $fatal(1, "MAC test timed out");
    end

endmodule
