// Register protocol of two ports on one register bus, with a register model behind the bridge port.
`timescale 1ns/1ps

module protocol_tb;

    // CLOCK AND RESETS
    reg clock = 1'b0;
    always #4 clock = !clock;

    reg        board_reset_n = 1'b0;
    reg  [3:0] forced_soft_reset = 4'd0;      // a system reset alone, as the bus would pulse it
    wire [3:0] soft_reset;
    wire       power_up_reset;
    wire       system_reset;

    board_resets resets (
        .system_clock         (clock),
        .core_clock           (clock),
        .sclk_right           (clock),
        .phy_a_rx_clock       (clock),
        .phy_b_rx_clock       (clock),
        .board_reset_n        (board_reset_n),
        .system_lock          (1'b1),
        .crossing_lock_system (1'b1),
        .grid_good            (1'b1),
        .right_grid_good      (1'b1),
        .guard_tripped        (1'b0),
        .soft_reset           (soft_reset | forced_soft_reset),
        .phy_a_rx_present     (1'b1),
        .phy_b_rx_present     (1'b1),
        .power_up_reset       (power_up_reset),
        .system_reset         (system_reset),
        .core_reset           (),
        .right_reset          (),
        .phy_a_rx_reset       (),
        .phy_b_rx_reset       (),
        .phy_reset_n          (),
        .management_reset     ()
    );

    // REQUEST AND REPLY STREAMS
    reg  [15:0] request_data = 16'd0;
    reg  [1:0]  request_valid = 2'b00;
    reg  [1:0]  request_last = 2'b00;
    wire [1:0]  request_ready;
    reg  [31:0] source_ip [0:1];
    reg  [15:0] source_port [0:1];
    reg  [15:0] source_length [0:1];
    wire [15:0] reply_data;
    wire [1:0]  reply_valid;
    wire [1:0]  reply_last;
    reg  [1:0]  reply_ready = 2'b00;
    wire [47:0] reply_mac [0:1];
    wire [31:0] reply_ip [0:1];
    wire [15:0] reply_port [0:1];
    wire [15:0] reply_length [0:1];

    // HOST PORTS
    wire [1:0]  host_claim, host_granted, host_request, host_write, host_done, host_error;
    wire [23:0] host_address [0:1];
    wire [31:0] host_write_data [0:1];
    wire [31:0] host_read_data [0:1];

    genvar port_index;
    generate
        for (port_index = 0; port_index < 2; port_index = port_index + 1) begin : port
            register_protocol protocol (
                .clock           (clock),
                .system_reset    (system_reset),
                .power_up_reset  (power_up_reset),
                .request_data    (request_data[8 * port_index +: 8]),
                .request_valid   (request_valid[port_index]),
                .request_last    (request_last[port_index]),
                .request_ready   (request_ready[port_index]),
                .request_mac     ({40'h02_00_00_00_00, 8'(port_index + 1)}),
                .request_ip      (source_ip[port_index]),
                .request_port    (source_port[port_index]),
                .request_length  (source_length[port_index]),
                .reply_data      (reply_data[8 * port_index +: 8]),
                .reply_valid     (reply_valid[port_index]),
                .reply_last      (reply_last[port_index]),
                .reply_ready     (reply_ready[port_index]),
                .reply_mac       (reply_mac[port_index]),
                .reply_ip        (reply_ip[port_index]),
                .reply_port      (reply_port[port_index]),
                .reply_length    (reply_length[port_index]),
                .host_claim      (host_claim[port_index]),
                .host_granted    (host_granted[port_index]),
                .host_request    (host_request[port_index]),
                .host_write      (host_write[port_index]),
                .host_address    (host_address[port_index]),
                .host_write_data (host_write_data[port_index]),
                .host_done       (host_done[port_index]),
                .host_error      (host_error[port_index]),
                .host_read_data  (host_read_data[port_index])
            );
        end
    endgenerate

    // REGISTER BUS
    wire        bridge_request, bridge_write;
    wire [23:0] bridge_address;
    wire [31:0] bridge_write_data;
    reg         bridge_done = 1'b0;
    reg         bridge_error = 1'b0;
    reg  [31:0] bridge_read_data = 32'd0;

    register_bus bus (
        .clock                    (clock),
        .reset                    (system_reset),
        .power_up_reset           (power_up_reset),
        .host_a_claim             (host_claim[0]),
        .host_a_granted           (host_granted[0]),
        .host_a_request           (host_request[0]),
        .host_a_write             (host_write[0]),
        .host_a_address           (host_address[0]),
        .host_a_write_data        (host_write_data[0]),
        .host_a_done              (host_done[0]),
        .host_a_error             (host_error[0]),
        .host_a_read_data         (host_read_data[0]),
        .host_b_claim             (host_claim[1]),
        .host_b_granted           (host_granted[1]),
        .host_b_request           (host_request[1]),
        .host_b_write             (host_write[1]),
        .host_b_address           (host_address[1]),
        .host_b_write_data        (host_write_data[1]),
        .host_b_done              (host_done[1]),
        .host_b_error             (host_error[1]),
        .host_b_read_data         (host_read_data[1]),
        .geographic_address       (5'd7),
        .clock_status             (7'b0111111),
        .crossing_clock_frequency (32'd40000),
        .clock_guard_off          (),
        .soft_reset               (soft_reset),
        .clock_scan               (),
        .grid_rearm               (),
        .restart_dividers         (),
        .phase_start              (),
        .phase_steps              (),
        .phase_offset             (8'd0),
        .phase_busy               (1'b0),
        .readout_control          (),
        .readout_destination      (),
        .readout_port             (),
        .readout_mac              (),
        .readout_datagrams        (32'd0),
        .port_a_override          (),
        .port_a_mac               (),
        .port_a_ip                (),
        .port_a_status            (2'b11),
        .port_a_frames_received   (32'd0),
        .port_a_frames_dropped    (32'd0),
        .port_a_bursts_unframed   (32'd0),
        .port_a_packets_ignored   (32'd0),
        .port_a_frames_sent       (32'd0),
        .port_a_mdio_start        (),
        .port_a_mdio_command      (),
        .port_a_mdio_busy         (1'b0),
        .port_a_mdio_read_data    (16'd0),
        .port_a_delay_start       (),
        .port_a_delay_target      (),
        .port_a_delay             (8'd0),
        .port_a_delay_busy        (1'b0),
        .port_b_override          (),
        .port_b_mac               (),
        .port_b_ip                (),
        .port_b_status            (2'b11),
        .port_b_frames_received   (32'd0),
        .port_b_frames_dropped    (32'd0),
        .port_b_bursts_unframed   (32'd0),
        .port_b_packets_ignored   (32'd0),
        .port_b_frames_sent       (32'd0),
        .port_b_mdio_start        (),
        .port_b_mdio_command      (),
        .port_b_mdio_busy         (1'b0),
        .port_b_mdio_read_data    (16'd0),
        .port_b_delay_start       (),
        .port_b_delay_target      (),
        .port_b_delay             (8'd0),
        .port_b_delay_busy        (1'b0),
        .bridge_request           (bridge_request),
        .bridge_write             (bridge_write),
        .bridge_address           (bridge_address),
        .bridge_write_data        (bridge_write_data),
        .bridge_done              (bridge_done),
        .bridge_error             (bridge_error),
        .bridge_read_data         (bridge_read_data)
    );

    // REGISTER MODEL
    // Words 0x010000 to 0x0107FF are plain memory, every other core address refuses the access.
    localparam [23:0] MODEL_BASE = 24'h010000;
    localparam integer MODEL_WORDS = 2048;

    reg [31:0] model_memory [0:MODEL_WORDS-1];
    reg        model_busy = 1'b0;
    reg [2:0]  model_delay = 3'd0;
    integer    model_accesses = 0;

    always @(posedge clock) begin
        bridge_done <= 1'b0;
        if (system_reset) begin
            model_busy <= 1'b0;
        end else if (bridge_request && !model_busy && !bridge_done) begin
            model_busy <= 1'b1;
            model_delay <= $random & 3;
        end else if (model_busy && model_delay != 3'd0) begin
            model_delay <= model_delay - 3'd1;
        end else if (model_busy) begin
            model_busy <= 1'b0;
            bridge_done <= 1'b1;
            model_accesses = model_accesses + 1;
            bridge_error <= bridge_address < MODEL_BASE || bridge_address >= MODEL_BASE + MODEL_WORDS;
            bridge_read_data <= 32'hDEAD0000;
            if (bridge_address >= MODEL_BASE && bridge_address < MODEL_BASE + MODEL_WORDS) begin
                if (bridge_write)
                    model_memory[bridge_address - MODEL_BASE] <= bridge_write_data;
                else
                    bridge_read_data <= model_memory[bridge_address - MODEL_BASE];
            end
        end
    end

    // BUS WORD LOG
    // Every word done on the bus, with its port, in order.
    reg     done_log [0:4095];
    integer done_count = 0;
    integer soft_resets = 0;

    always @(posedge clock) begin
        if (host_done[0] || host_done[1]) begin
            done_log[done_count % 4096] = host_done[1];
            done_count = done_count + 1;
        end
        if (soft_reset[0])
            soft_resets = soft_resets + 1;
    end

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input condition, input string message);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, message);
            end
        end
    endtask

    // No port accepts a transfer while the logic behind it is in reset.
    always @(posedge clock)
        if (system_reset && (request_ready != 2'b00 || reply_valid != 2'b00)) begin
            failed = failed + 1;
            $display("FAIL %0t: transfer offered in reset", $time);
        end

    // REQUEST DRIVER
    reg [7:0]  request_buffer [0:1][0:2047];
    integer    request_size [0:1];
    reg [1:0]  request_taken = 2'b00;
    reg [1:0]  request_abort = 2'b00;

    always @(posedge clock) begin
        request_taken <= request_valid & request_ready;
        if (system_reset)
            request_abort <= request_abort | request_valid;
    end

    // The packet layer is reset with the protocol, so a request in flight is dropped at a system reset.
    task automatic send(input integer p);
        integer i;
        begin
            i = 0;
            request_abort[p] = 1'b0;
            while (i < request_size[p] && !request_abort[p]) begin
                @(negedge clock);
                if (request_valid[p] && request_taken[p])
                    i = i + 1;
                if (i < request_size[p] && ($random & 3) != 0 && !request_abort[p]) begin
                    request_valid[p] = 1'b1;
                    request_data[8 * p +: 8] = request_buffer[p][i];
                    request_last[p] = i == request_size[p] - 1;
                end else begin
                    request_valid[p] = 1'b0;
                    request_last[p] = 1'b0;
                end
            end
            request_valid[p] = 1'b0;
            request_last[p] = 1'b0;
        end
    endtask

    // REPLY COLLECTOR
    reg [7:0]  reply_buffer [0:1][0:2047];
    integer    reply_index [0:1];
    integer    reply_size [0:1];
    integer    replies [0:1];
    reg [31:0] reply_seen_ip [0:1];
    reg [15:0] reply_seen_port [0:1];
    reg [47:0] reply_seen_mac [0:1];
    reg [15:0] reply_seen_length [0:1];
    reg [1:0]  reply_meta_error = 2'b00;
    reg        reply_stall = 1'b1;

    initial begin
        replies[0] = 0;
        replies[1] = 0;
        reply_index[0] = 0;
        reply_index[1] = 0;
    end

    always @(negedge clock) begin
        reply_ready[0] <= !reply_stall || ($random & 3) != 0;
        reply_ready[1] <= !reply_stall || ($random & 3) != 0;
    end

    generate
        for (port_index = 0; port_index < 2; port_index = port_index + 1) begin : collector
            always @(posedge clock) begin
                if (system_reset)
                    reply_index[port_index] = 0;
                else if (reply_valid[port_index] && reply_ready[port_index]) begin
                    if (reply_index[port_index] == 0) begin
                        reply_seen_ip[port_index] = reply_ip[port_index];
                        reply_seen_port[port_index] = reply_port[port_index];
                        reply_seen_mac[port_index] = reply_mac[port_index];
                        reply_seen_length[port_index] = reply_length[port_index];
                    end else if (reply_ip[port_index] != reply_seen_ip[port_index]
                                 || reply_port[port_index] != reply_seen_port[port_index]
                                 || reply_mac[port_index] != reply_seen_mac[port_index]
                                 || reply_length[port_index] != reply_seen_length[port_index]) begin
                        reply_meta_error[port_index] = 1'b1;
                    end
                    reply_buffer[port_index][reply_index[port_index]] = reply_data[8 * port_index +: 8];
                    reply_index[port_index] = reply_index[port_index] + 1;
                    if (reply_last[port_index]) begin
                        reply_size[port_index] = reply_index[port_index];
                        reply_index[port_index] = 0;
                        replies[port_index] = replies[port_index] + 1;
                    end
                end
            end
        end
    endgenerate

    // REQUESTS
    function automatic [31:0] data_value(input [31:0] base, input integer w);
        data_value = base + 32'h01000193 * w;
    endfunction

    task automatic build(input integer p, input [15:0] number, input [7:0] flags, input [7:0] opcode,
                         input [31:0] address, input [15:0] count, input integer data_words,
                         input [31:0] data_base);
        integer w;
        reg [31:0] value;
        begin
            request_buffer[p][0] = number[15:8];
            request_buffer[p][1] = number[7:0];
            request_buffer[p][2] = flags;
            request_buffer[p][3] = opcode;
            request_buffer[p][4] = address[31:24];
            request_buffer[p][5] = address[23:16];
            request_buffer[p][6] = address[15:8];
            request_buffer[p][7] = address[7:0];
            request_buffer[p][8] = count[15:8];
            request_buffer[p][9] = count[7:0];
            request_buffer[p][10] = 8'd0;
            request_buffer[p][11] = 8'd0;
            for (w = 0; w < data_words; w = w + 1) begin
                value = data_value(data_base, w);
                request_buffer[p][12 + 4 * w] = value[31:24];
                request_buffer[p][13 + 4 * w] = value[23:16];
                request_buffer[p][14 + 4 * w] = value[15:8];
                request_buffer[p][15 + 4 * w] = value[7:0];
            end
            request_size[p] = 12 + 4 * data_words;
            source_length[p] = request_size[p];
        end
    endtask

    localparam [7:0] READ = 8'd1;
    localparam [7:0] WRITE = 8'd2;
    localparam [7:0] READ_BLOCK = 8'd3;
    localparam [7:0] WRITE_BLOCK = 8'd4;
    localparam [7:0] RESYNC = 8'd1;

    localparam [1:0] DONE = 2'd0;
    localparam [1:0] SEQUENCE_ERROR = 2'd1;
    localparam [1:0] BUS_ERROR = 2'd2;
    localparam [1:0] BAD_REQUEST = 2'd3;

    // TRANSACTIONS
    reg [1:0] got_reply = 2'b00;

    task automatic transact(input integer p);
        integer mark;
        integer cycles;
        begin
            mark = replies[p];
            send(p);
            cycles = 0;
            while (replies[p] == mark && cycles < 8000) begin
                @(posedge clock);
                cycles = cycles + 1;
            end
            got_reply[p] = replies[p] != mark;
            #1;
        end
    endtask

    // Sends and expects no reply within 300 cycles.
    task automatic transact_silent(input integer p);
        integer mark;
        begin
            mark = replies[p];
            send(p);
            repeat (300) @(posedge clock);
            check(replies[p] == mark, "no reply");
        end
    endtask

    function automatic [31:0] reply_word(input integer p, input integer w);
        reply_word = {reply_buffer[p][12 + 4 * w], reply_buffer[p][13 + 4 * w],
                      reply_buffer[p][14 + 4 * w], reply_buffer[p][15 + 4 * w]};
    endfunction

    task automatic expect_reply(input integer p, input [15:0] number, input [1:0] status, input integer count,
                                input [15:0] expected);
        reg [15:0] seen_number, seen_count, seen_expected;
        reg good;
        reg reads;
        begin
            reads = request_buffer[p][3] == READ || request_buffer[p][3] == READ_BLOCK;
            seen_number = {reply_buffer[p][0], reply_buffer[p][1]};
            seen_count = {reply_buffer[p][8], reply_buffer[p][9]};
            seen_expected = {reply_buffer[p][10], reply_buffer[p][11]};
            good = got_reply[p] && seen_number == number && reply_buffer[p][3] == {6'd0, status}
                   && seen_count == count && seen_expected == expected && reply_buffer[p][2][7]
                   && reply_buffer[p][2][6:1] == 6'd0 && reply_size[p] == 12 + (reads ? 4 * count : 0);
            if (!good)
                $display("  port %0d reply %0s: number %h status %0d count %0d expected %h size %0d, wanted %h %0d %0d %h",
                         p, got_reply[p] ? "seen" : "missing", seen_number, reply_buffer[p][3], seen_count,
                         seen_expected, reply_size[p], number, status, count, expected);
            check(good, "reply fields");
            check(reply_seen_ip[p] == source_ip[p] && reply_seen_port[p] == source_port[p]
                  && reply_seen_mac[p] == {40'h02_00_00_00_00, 8'(p + 1)} && reply_seen_length[p] == reply_size[p]
                  && !reply_meta_error[p], "reply metadata");
        end
    endtask

    // One request and its reply, checked.
    task automatic exchange(input integer p, input [15:0] number, input [7:0] flags, input [7:0] opcode,
                            input [31:0] address, input [15:0] count, input integer data_words,
                            input [31:0] data_base, input [1:0] status, input integer reply_count,
                            input [15:0] expected);
        begin
            build(p, number, flags, opcode, address, count, data_words, data_base);
            transact(p);
            expect_reply(p, number, status, reply_count, expected);
        end
    endtask

    function automatic [31:0] reply_address(input integer p);
        reply_address = {reply_buffer[p][4], reply_buffer[p][5], reply_buffer[p][6], reply_buffer[p][7]};
    endfunction

    // Checks that the words done since first form whole runs of the given lengths, one port each.
    task automatic expect_runs(input integer first, input integer run_a, input integer run_b);
        integer w;
        reg     first_port;
        reg     good;
        begin
            good = done_count - first == run_a + run_b;
            first_port = done_log[first % 4096];
            for (w = 0; w < run_a + run_b && good; w = w + 1)
                if (done_log[(first + w) % 4096] != (w < (first_port ? run_b : run_a) ? first_port : !first_port))
                    good = 1'b0;
            check(good, "requests of two ports never interleave on the bus");
        end
    endtask

    task automatic power_up;
        begin
            board_reset_n = 1'b0;
            repeat (8) @(posedge clock);
            board_reset_n = 1'b1;
            while (system_reset) @(posedge clock);
            repeat (4) @(posedge clock);
        end
    endtask

    task automatic system_reset_alone;
        begin
            @(negedge clock) forced_soft_reset[0] = 1'b1;
            @(negedge clock) forced_soft_reset[0] = 1'b0;
            while (!system_reset) @(posedge clock);
            while (system_reset) @(posedge clock);
        end
    endtask

    // CASES
    integer    k, w, mark, first, accesses;
    reg        good;
    reg [31:0] old_base, new_base;

    initial begin
        source_ip[0] = 32'h0A4C0764;
        source_ip[1] = 32'h0A4C0765;
        source_port[0] = 16'd40000;
        source_port[1] = 16'd40001;
        source_length[0] = 16'd0;
        source_length[1] = 16'd0;
        for (k = 0; k < MODEL_WORDS; k = k + 1)
            model_memory[k] = 32'h5A000000 + k;
        power_up();

        $display("case request with the expected number");
        exchange(0, 16'd0, 8'd0, WRITE, 32'h010010, 16'd1, 1, 32'hC0DE0000, DONE, 1, 16'd1);
        check(model_memory[16] == data_value(32'hC0DE0000, 0), "write executed");
        exchange(0, 16'd1, 8'd0, READ, 32'h010010, 16'd1, 0, 0, DONE, 1, 16'd2);
        check(reply_word(0, 0) == data_value(32'hC0DE0000, 0), "read data");
        check(reply_address(0) == 32'h010010, "address as in the request");
        exchange(0, 16'd2, 8'd0, READ, 32'h000000, 16'd1, 0, 0, DONE, 1, 16'd3);
        check(reply_word(0, 0) == 32'h4C314D55, "system block read");

        $display("case repeat answered from the cache");
        mark = done_count;
        model_memory[0] = 32'h0BADF00D;
        exchange(0, 16'd2, 8'd0, READ, 32'h010000, 16'd1, 0, 0, DONE, 1, 16'd3);
        check(reply_word(0, 0) == 32'h4C314D55, "cached reply, not a new read");
        check(reply_address(0) == 32'h000000, "cached address");
        check(done_count == mark, "repeat not executed");

        $display("case same number from another source");
        source_port[0] = 16'd40002;
        transact(0);
        expect_reply(0, 16'd2, SEQUENCE_ERROR, 0, 16'd3);
        source_port[0] = 16'd40000;
        source_ip[0] = 32'h0A4C0799;
        transact(0);
        expect_reply(0, 16'd2, SEQUENCE_ERROR, 0, 16'd3);
        source_ip[0] = 32'h0A4C0764;
        check(done_count == mark, "other source not executed");

        $display("case sequence error carries the expected number");
        exchange(0, 16'd7, 8'd0, WRITE, 32'h010011, 16'd1, 1, 32'h77777777, SEQUENCE_ERROR, 0, 16'd3);
        check(reply_address(0) == 32'h010011, "error reply echoes the address");
        check(model_memory[17] == 32'h5A000011 && done_count == mark, "refused request not executed");
        exchange(0, 16'd2, 8'd0, READ, 32'h000000, 16'd1, 0, 0, DONE, 1, 16'd3);
        check(reply_word(0, 0) == 32'h4C314D55 && done_count == mark, "cache unchanged by a sequence error");

        $display("case resync flag sets the expected number");
        exchange(0, 16'h1234, RESYNC, WRITE, 32'h010012, 16'd1, 1, 32'h12340000, DONE, 1, 16'h1235);
        check(reply_buffer[0][2] == 8'h81, "flags of the reply");
        check(model_memory[18] == data_value(32'h12340000, 0), "flagged write executed");
        mark = done_count;
        transact(0);
        expect_reply(0, 16'h1234, DONE, 1, 16'h1235);
        check(done_count == mark, "flagged repeat answered from the cache");
        exchange(0, 16'h1235, 8'd0, READ, 32'h010012, 16'd1, 0, 0, DONE, 1, 16'h1236);
        check(reply_word(0, 0) == data_value(32'h12340000, 0) && reply_buffer[0][2] == 8'h80, "unflagged reply");

        $display("case late copy of a flagged request");
        exchange(0, 16'h2000, RESYNC, READ, 32'h010012, 16'd1, 0, 0, DONE, 1, 16'h2001);
        exchange(0, 16'h2001, 8'd0, WRITE, 32'h010013, 16'd1, 1, 32'h20010000, DONE, 1, 16'h2002);
        exchange(0, 16'h2002, 8'd0, READ, 32'h010013, 16'd1, 0, 0, DONE, 1, 16'h2003);
        mark = done_count;
        exchange(0, 16'h2000, RESYNC, READ, 32'h010012, 16'd1, 0, 0, SEQUENCE_ERROR, 0, 16'h2003);
        check(done_count == mark, "late copy not executed");
        exchange(0, 16'h2003, 8'd0, WRITE, 32'h010013, 16'd1, 1, 32'h20030000, DONE, 1, 16'h2004);
        check(done_count == mark + 1 && model_memory[19] == data_value(32'h20030000, 0), "next request executed once");

        $display("case bad requests");
        mark = done_count;
        exchange(0, 16'h2004, 8'd0, 8'd0, 32'h010014, 16'd1, 0, 0, BAD_REQUEST, 0, 16'h2005);
        exchange(0, 16'h2005, 8'd0, 8'd5, 32'h010014, 16'd1, 0, 0, BAD_REQUEST, 0, 16'h2006);
        transact(0);
        expect_reply(0, 16'h2005, BAD_REQUEST, 0, 16'h2006);
        exchange(0, 16'h2006, 8'd0, READ_BLOCK, 32'h010014, 16'd0, 0, 0, BAD_REQUEST, 0, 16'h2007);
        exchange(0, 16'h2007, 8'd0, WRITE_BLOCK, 32'h010014, 16'd257, 257, 32'h99990000, BAD_REQUEST, 0, 16'h2008);
        exchange(0, 16'h2008, 8'd0, READ, 32'h010014, 16'd2, 0, 0, BAD_REQUEST, 0, 16'h2009);
        exchange(0, 16'h2009, 8'd0, WRITE, 32'h010014, 16'd1, 0, 0, BAD_REQUEST, 0, 16'h200A);
        exchange(0, 16'h200A, 8'd0, READ, 32'h010014, 16'd1, 1, 32'h0, BAD_REQUEST, 0, 16'h200B);
        exchange(0, 16'h200B, 8'd0, WRITE_BLOCK, 32'h010014, 16'd4, 3, 32'h0, BAD_REQUEST, 0, 16'h200C);
        exchange(0, 16'h200C, RESYNC, WRITE_BLOCK, 32'h010014, 16'd256, 257, 32'h0, BAD_REQUEST, 0, 16'h200D);
        check(reply_buffer[0][2] == 8'h81, "flag echoed in a bad request's reply");
        check(done_count == mark && model_memory[20] == 32'h5A000014, "bad requests not executed");

        $display("case payload shorter than the header");
        build(0, 16'h200D, 8'd0, READ, 32'h010014, 16'd1, 0, 0);
        request_size[0] = 11;
        source_length[0] = 16'd11;
        transact_silent(0);
        request_size[0] = 1;
        source_length[0] = 16'd1;
        transact_silent(0);
        exchange(0, 16'h200D, 8'd0, READ, 32'h010014, 16'd1, 0, 0, DONE, 1, 16'h200E);
        check(reply_word(0, 0) == 32'h5A000014, "first request after a short payload");

        $display("case stream shorter than its UDP length");
        build(0, 16'h200E, 8'd0, WRITE, 32'h010014, 16'd1, 0, 0);
        source_length[0] = 16'd16;
        mark = done_count;
        transact(0);
        expect_reply(0, 16'h200E, BAD_REQUEST, 0, 16'h200F);
        build(0, 16'h200F, 8'd0, WRITE_BLOCK, 32'h010014, 16'd2, 1, 32'h31415926);
        source_length[0] = 16'd20;
        transact(0);
        expect_reply(0, 16'h200F, BAD_REQUEST, 1, 16'h2010);
        check(done_count == mark + 1 && model_memory[20] == 32'h31415926, "whole words mark the end written");

        $display("case block write and read of 256 words");
        reply_stall = 1'b0;
        exchange(0, 16'h2010, 8'd0, WRITE_BLOCK, 32'h010100, 16'd256, 256, 32'h600D0000, DONE, 256, 16'h2011);
        good = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (model_memory[256 + w] != data_value(32'h600D0000, w))
                good = 1'b0;
        check(good, "block written");
        reply_stall = 1'b1;
        exchange(0, 16'h2011, 8'd0, READ_BLOCK, 32'h010100, 16'd256, 0, 0, DONE, 256, 16'h2012);
        good = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (reply_word(0, w) != data_value(32'h600D0000, w))
                good = 1'b0;
        check(good, "block read");

        $display("case bus error in mid-block");
        exchange(0, 16'h2012, 8'd0, READ_BLOCK, 32'h0107F8, 16'd16, 0, 0, BUS_ERROR, 8, 16'h2013);
        good = 1'b1;
        for (w = 0; w < 8; w = w + 1)
            if (reply_word(0, w) != model_memory[2040 + w])
                good = 1'b0;
        check(good, "words read mark the error");
        mark = model_accesses;
        exchange(0, 16'h2013, 8'd0, WRITE_BLOCK, 32'h0107FC, 16'd8, 8, 32'hE0000000, BUS_ERROR, 4, 16'h2014);
        check(model_memory[2047] == data_value(32'hE0000000, 3), "words mark the error written");
        check(model_accesses == mark + 5, "block stops at the refused word");
        exchange(0, 16'h2014, 8'd0, READ_BLOCK, 32'h000004, 16'd6, 0, 0, BUS_ERROR, 5, 16'h2015);
        check(reply_word(0, 0) == 32'h3F && reply_word(0, 1) == 32'd40000, "system block words mark the error");

        $display("case two ports on one bus");
        for (k = 0; k < 3; k = k + 1) begin
            first = done_count;
            build(0, 16'h2015 + k, 8'd0, WRITE_BLOCK, 32'h010200, 16'd256, 256, 32'hAA000000 + k);
            build(1, 16'h0100 + k, k == 0 ? RESYNC : 8'd0, WRITE_BLOCK, 32'h010200, 16'd256, 256, 32'hBB000000 + k);
            fork
                transact(0);
                begin
                    repeat (k * 7) @(posedge clock);
                    transact(1);
                end
            join
            expect_reply(0, 16'h2015 + k, DONE, 256, 16'h2016 + k);
            expect_reply(1, 16'h0100 + k, DONE, 256, 16'h0101 + k);
            expect_runs(first, 256, 256);
            good = 1'b1;
            for (w = 0; w < 256; w = w + 1)
                if (model_memory[512 + w] != data_value(model_memory[512][31:24] == 8'hAA ? 32'hAA000000 + k
                                                                                          : 32'hBB000000 + k, w))
                    good = 1'b0;
            check(good, "register block holds one whole request");
        end
        first = done_count;
        old_base = model_memory[512][31:24] == 8'hAA ? 32'hAA000002 : 32'hBB000002;
        build(0, 16'h2018, 8'd0, READ_BLOCK, 32'h010200, 16'd256, 0, 0);
        build(1, 16'h0103, 8'd0, WRITE_BLOCK, 32'h010200, 16'd256, 256, 32'hCC000000);
        fork
            transact(0);
            transact(1);
        join
        expect_reply(0, 16'h2018, DONE, 256, 16'h2019);
        expect_reply(1, 16'h0103, DONE, 256, 16'h0104);
        expect_runs(first, 256, 256);
        new_base = reply_word(0, 0) == 32'hCC000000 ? 32'hCC000000 : old_base;
        good = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (reply_word(0, w) != data_value(new_base, w))
                good = 1'b0;
        check(good, "read block sees one whole write");

        $display("case soft reset between a request and its retry");
        exchange(0, 16'h3000, RESYNC, READ, 32'h000008, 16'd1, 0, 0, DONE, 1, 16'h3001);
        mark = soft_resets;
        accesses = done_count;
        build(0, 16'h3001, 8'd0, WRITE, 32'h000003, 16'd1, 1, 32'h00000001);
        send(0);
        k = 0;
        while (soft_resets == mark && k < 1000) begin
            @(posedge clock);
            k = k + 1;
        end
        check(soft_resets == mark + 1, "soft reset written");
        while (!system_reset) @(posedge clock);
        while (system_reset) @(posedge clock);
        transact(0);
        expect_reply(0, 16'h3001, DONE, 1, 16'h3002);
        check(soft_resets == mark + 1 && done_count == accesses + 1, "retry answered from the cache");
        exchange(0, 16'h3000, 8'd0, READ, 32'h000008, 16'd1, 0, 0, SEQUENCE_ERROR, 0, 16'h3002);
        exchange(0, 16'h3002, 8'd0, READ, 32'h000000, 16'd1, 0, 0, DONE, 1, 16'h3003);
        check(done_count == accesses + 2, "next request executed once");
        exchange(1, 16'h0104, 8'd0, READ, 32'h000000, 16'd1, 0, 0, DONE, 1, 16'h0105);
        check(reply_word(1, 0) == 32'h4C314D55, "other port keeps its sequence state");

        $display("case system reset in mid-execution");
        exchange(0, 16'h3003, 8'd0, READ_BLOCK, 32'h010100, 16'd256, 0, 0, DONE, 256, 16'h3004);
        build(0, 16'h3004, 8'd0, READ_BLOCK, 32'h010400, 16'd256, 0, 0);
        first = done_count;
        fork
            send(0);
            begin
                while (done_count < first + 100) @(posedge clock);
                system_reset_alone();
            end
        join
        check(done_count < first + 256 && replies[0] > 0, "reset cut the block");
        for (w = 0; w < 256; w = w + 1)
            model_memory[256 + w] = 32'h0;
        accesses = done_count;
        exchange(0, 16'h3003, 8'd0, READ_BLOCK, 32'h010100, 16'd256, 0, 0, DONE, 256, 16'h3004);
        good = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (reply_word(0, w) != data_value(32'h600D0000, w))
                good = 1'b0;
        check(good && done_count == accesses, "cached reply whole after the reset");
        exchange(0, 16'h3004, 8'd0, READ_BLOCK, 32'h010400, 16'd256, 0, 0, DONE, 256, 16'h3005);
        good = 1'b1;
        for (w = 0; w < 256; w = w + 1)
            if (reply_word(0, w) != model_memory[1024 + w])
                good = 1'b0;
        check(good && done_count == accesses + 256, "retry of the cut request executed");

        $display("case sequence number wraps");
        exchange(0, 16'hFFFE, RESYNC, WRITE, 32'h010020, 16'd1, 1, 32'hF0000000, DONE, 1, 16'hFFFF);
        exchange(0, 16'hFFFF, 8'd0, READ, 32'h010020, 16'd1, 0, 0, DONE, 1, 16'h0000);
        exchange(0, 16'h0000, 8'd0, WRITE, 32'h010020, 16'd1, 1, 32'h01D00000, DONE, 1, 16'h0001);
        exchange(0, 16'h0001, 8'd0, READ, 32'h010020, 16'd1, 0, 0, DONE, 1, 16'h0002);
        exchange(0, 16'h0002, 8'd0, WRITE, 32'h010021, 16'd1, 1, 32'h01D00000, DONE, 1, 16'h0003);
        exchange(0, 16'hFFF0, RESYNC, WRITE, 32'h010021, 16'd1, 1, 32'h0E000000, DONE, 1, 16'hFFF1);
        for (k = 16'hFFF1; k < 32'h10002; k = k + 1) begin
            exchange(0, k[15:0], 8'd0, READ, 32'h010021, 16'd1, 0, 0, DONE, 1, k[15:0] + 16'd1);
        end
        check(model_memory[33] == data_value(32'h0E000000, 0), "register holds the new value");
        exchange(0, 16'h0002, 8'd0, WRITE, 32'h010021, 16'd1, 1, 32'h01D00000, DONE, 1, 16'h0003);
        check(model_memory[33] == data_value(32'h01D00000, 0), "old datagram after the wrap runs as new, the stated limit");

        $display("case power-up clears the sequence state");
        power_up();
        exchange(0, 16'h0002, 8'd0, READ, 32'h010021, 16'd1, 0, 0, SEQUENCE_ERROR, 0, 16'h0000);
        exchange(0, 16'h0000, 8'd0, READ, 32'h010021, 16'd1, 0, 0, DONE, 1, 16'h0001);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
