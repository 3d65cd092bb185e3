// Register map tests through the register bus, the core bridge and the core registers.
`timescale 1ps/1ps

module bus_registers_tb;

  // CLOCKS AND RESETS
  reg system_clock = 1'b0;
  reg core_clock = 1'b0;
  always #4000 system_clock = !system_clock;
  always #4167 core_clock = !core_clock;

  reg power_up_reset = 1'b1;
  reg system_reset = 1'b1;
  reg core_reset = 1'b1;

  // HOST PORTS
  reg         a_claim = 1'b0, b_claim = 1'b0;
  wire        a_granted, b_granted;
  reg         a_request = 1'b0, a_write = 1'b0;
  reg  [23:0] a_address = 24'd0;
  reg  [31:0] a_write_data = 32'd0;
  wire        a_done, a_error;
  wire [31:0] a_read_data;
  reg         b_request = 1'b0, b_write = 1'b0;
  reg  [23:0] b_address = 24'd0;
  reg  [31:0] b_write_data = 32'd0;
  wire        b_done, b_error;
  wire [31:0] b_read_data;

  // SYSTEM BLOCK
  wire [3:0]  soft_reset;
  reg  [3:0]  soft_reset_seen = 4'd0;
  always @(posedge system_clock)
    if (!system_reset)
      soft_reset_seen <= soft_reset_seen | soft_reset;

  wire        bridge_request, bridge_write, bridge_done, bridge_error;
  wire [23:0] bridge_address;
  wire [31:0] bridge_write_data, bridge_read_data;
  wire        core_ready_system;

  // ETHERNET PORT STAND-IN
  wire [1:0]  readout_control;
  wire [31:0] readout_destination;
  wire [15:0] readout_port;
  wire [47:0] readout_mac;
  wire        port_a_override, port_b_override;
  wire [47:0] port_a_mac, port_b_mac;
  wire [31:0] port_a_ip, port_b_ip;
  wire        port_a_mdio_start, port_b_mdio_start;
  wire [26:0] port_a_mdio_command, port_b_mdio_command;
  reg  [1:0]  mdio_busy = 2'b00;
  integer     mdio_starts = 0;
  reg         last_mdio_port;
  reg  [26:0] last_mdio_command;

  always @(posedge system_clock) begin
    if (port_a_mdio_start || port_b_mdio_start) begin
      mdio_starts = mdio_starts + 1;
      last_mdio_port <= port_b_mdio_start;
      last_mdio_command <= port_b_mdio_start ? port_b_mdio_command : port_a_mdio_command;
    end
  end

  // BUSY AS A MASTER RAISES IT
  // With mdio_follow set, each stand-in master raises busy in the cycle after its start pulse, as
  // mdio_master does, and holds it for 40 cycles. A start that reaches a busy master fails.
  reg         mdio_follow = 1'b0;
  integer     busy_count [0:1];
  integer     busy_starts = 0;

  initial begin
    busy_count[0] = 0;
    busy_count[1] = 0;
  end

  always @(posedge system_clock)
    if (mdio_follow) begin
      if ((port_a_mdio_start && mdio_busy[0]) || (port_b_mdio_start && mdio_busy[1]))
        busy_starts = busy_starts + 1;
      if (port_a_mdio_start)
        busy_count[0] = 40;
      else if (busy_count[0] != 0)
        busy_count[0] = busy_count[0] - 1;
      if (port_b_mdio_start)
        busy_count[1] = 40;
      else if (busy_count[1] != 0)
        busy_count[1] = busy_count[1] - 1;
      mdio_busy <= {busy_count[1] != 0, busy_count[0] != 0};
    end

  register_bus #(.FIRMWARE_VERSION(32'h0102_0304)) bus (
    .clock(system_clock), .reset(system_reset), .power_up_reset(power_up_reset),
    .host_a_claim(a_claim), .host_a_granted(a_granted),
    .host_b_claim(b_claim), .host_b_granted(b_granted),
    .host_a_request(a_request), .host_a_write(a_write), .host_a_address(a_address),
    .host_a_write_data(a_write_data), .host_a_done(a_done), .host_a_error(a_error),
    .host_a_read_data(a_read_data),
    .host_b_request(b_request), .host_b_write(b_write), .host_b_address(b_address),
    .host_b_write_data(b_write_data), .host_b_done(b_done), .host_b_error(b_error),
    .host_b_read_data(b_read_data),
    .geographic_address(5'd19), .clock_status({5'b01011, core_ready_system, 1'b1}), .clock_guard_off(),
    .crossing_clock_frequency(32'd40000), .soft_reset(soft_reset),
    .clock_scan(), .grid_rearm(), .restart_dividers(), .phase_start(), .phase_steps(),
    .phase_offset(8'd0), .phase_busy(1'b0),
    .readout_control(readout_control), .readout_destination(readout_destination),
    .readout_port(readout_port), .readout_mac(readout_mac), .readout_datagrams(32'h0000_0D06),
    .port_a_override(port_a_override), .port_a_mac(port_a_mac), .port_a_ip(port_a_ip),
    .port_a_status(2'b01), .port_a_frames_received(32'hA000_0001),
    .port_a_frames_dropped(32'hA000_0002), .port_a_packets_ignored(32'hA000_0003),
    .port_a_bursts_unframed(32'hA000_000B),
    .port_a_frames_sent(32'hA000_0004), .port_a_mdio_start(port_a_mdio_start),
    .port_a_mdio_command(port_a_mdio_command), .port_a_mdio_busy(mdio_busy[0]),
    .port_a_mdio_read_data(16'h1A2B),
    .port_a_delay_start(), .port_a_delay_target(), .port_a_delay(8'd0), .port_a_delay_busy(1'b0),
    .port_b_override(port_b_override), .port_b_mac(port_b_mac), .port_b_ip(port_b_ip),
    .port_b_status(2'b10), .port_b_frames_received(32'hB000_0001),
    .port_b_frames_dropped(32'hB000_0002), .port_b_packets_ignored(32'hB000_0003),
    .port_b_bursts_unframed(32'hB000_000B),
    .port_b_frames_sent(32'hB000_0004), .port_b_mdio_start(port_b_mdio_start),
    .port_b_mdio_command(port_b_mdio_command), .port_b_mdio_busy(mdio_busy[1]),
    .port_b_mdio_read_data(16'h3C4D),
    .port_b_delay_start(), .port_b_delay_target(), .port_b_delay(8'd0), .port_b_delay_busy(1'b0),
    .bridge_request(bridge_request), .bridge_write(bridge_write),
    .bridge_address(bridge_address), .bridge_write_data(bridge_write_data),
    .bridge_done(bridge_done), .bridge_error(bridge_error), .bridge_read_data(bridge_read_data));

  // BRIDGE
  wire        core_request, core_write, core_done, core_error;
  wire [23:0] core_address;
  wire [31:0] core_write_data, core_read_data;

  core_bridge bridge (
    .system_clock(system_clock), .system_reset(system_reset),
    .system_request(bridge_request), .system_write(bridge_write),
    .system_address(bridge_address), .system_write_data(bridge_write_data),
    .system_done(bridge_done), .system_error(bridge_error),
    .system_read_data(bridge_read_data), .core_ready_system(core_ready_system),
    .core_clock_good(1'b1),
    .core_clock(core_clock), .core_reset(core_reset),
    .core_request(core_request), .core_write(core_write),
    .core_address(core_address), .core_write_data(core_write_data),
    .core_done(core_done), .core_error(core_error), .core_read_data(core_read_data));

  // CORE REGISTERS
  wire        run, resync_request, counter_clear, charge_windows;
  wire [11:0] orbit_length;
  wire [3:0]  output_delay;
  wire [2:0]  neighbor_read_delay;
  wire [15:0] eye_dwell;
  wire [11:0] lane_error_limit;
  wire [29:0] lane_mask, relock;
  wire [59:0] read_slot;
  wire [4:0]  lane_select;
  wire [2:0]  lane_register;
  reg  [31:0] lane_read_data = 32'd0;
  wire        window_write, momentum_write, momentum_read;
  wire [5:0]  window_seed;
  wire [45:0] window_entry;
  wire [2:0]  momentum_slice;
  wire [12:0] momentum_address;
  wire [8:0]  momentum_data;
  reg         momentum_read_valid = 1'b0;
  reg  [8:0]  momentum_read_data = 9'd0;

  core_registers #(.OUTPUT_DELAY_DEFAULT(4'd7)) registers (
    .clock(core_clock), .reset(core_reset),
    .core_request(core_request), .core_write(core_write), .core_address(core_address),
    .core_write_data(core_write_data), .core_done(core_done), .core_error(core_error),
    .core_read_data(core_read_data),
    .run(run), .resync_request(resync_request), .counter_clear(counter_clear),
    .orbit_length(orbit_length), .output_delay(output_delay),
    .neighbor_read_delay(neighbor_read_delay), .eye_dwell(eye_dwell),
    .lane_mask(lane_mask), .read_slot(read_slot), .relock(relock),
    .charge_windows(charge_windows), .lane_error_limit(lane_error_limit),
    .running(run), .grid_good(1'b1), .counter_set(1'b0), .resync_active(1'b1),
    .lane_locked(30'h2AAAAAAA), .lane_active(30'h15555555),
    .crossing_counter(32'h0007_0DEB), .accept_count(32'd12345),
    .command_lane_limit(1'b0), .command_errors(32'h0003_0002),
    .lane_select(lane_select), .lane_register(lane_register), .lane_read_data(lane_read_data),
    .window_write(window_write), .window_seed(window_seed), .window_entry(window_entry),
    .momentum_write(momentum_write), .momentum_slice(momentum_slice),
    .momentum_address(momentum_address), .momentum_data(momentum_data),
    .momentum_read(momentum_read), .momentum_read_valid(momentum_read_valid),
    .momentum_read_data(momentum_read_data));

  // LANE UNIT STAND-IN
  // Two registers after the select, as in the lane receivers.
  reg [31:0] lane_stage;
  always @(posedge core_clock) begin
    lane_stage <= {8'hC0, 3'd0, lane_select, 5'd0, lane_register, 8'h00};
    lane_read_data <= lane_stage;
  end

  // TRIGGER PATH STAND-IN
  reg [8:0]  momentum_table [0:8191];
  reg        momentum_silent = 1'b0;
  reg [1:0]  momentum_delay = 2'd0;
  reg [2:0]  momentum_read_slice;
  reg [12:0] momentum_read_address;
  integer    window_writes = 0;
  integer    momentum_writes = 0;
  integer    relocks = 0;
  integer    resyncs = 0;
  integer    counter_clears = 0;
  reg [45:0] last_window_entry;
  reg [5:0]  last_window_seed;
  reg [2:0]  last_momentum_slice;

  always @(posedge core_clock) begin
    momentum_read_valid <= 1'b0;
    if (window_write) begin
      window_writes = window_writes + 1;
      last_window_entry <= window_entry;
      last_window_seed <= window_seed;
    end
    if (momentum_write) begin
      momentum_writes = momentum_writes + 1;
      momentum_table[momentum_address] <= momentum_data;
      last_momentum_slice <= momentum_slice;
    end
    if (|relock)
      relocks = relocks + 1;
    if (resync_request)
      resyncs = resyncs + 1;
    if (counter_clear)
      counter_clears = counter_clears + 1;
    if (momentum_read && !momentum_silent) begin
      momentum_delay <= 2'd3;
      momentum_read_slice <= momentum_slice;
      momentum_read_address <= momentum_address;
    end else if (momentum_delay != 2'd0) begin
      momentum_delay <= momentum_delay - 2'd1;
      if (momentum_delay == 2'd1) begin
        momentum_read_valid <= 1'b1;
        momentum_read_data <= momentum_table[momentum_read_address];
      end
    end
  end

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*64-1:0] message);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0t: %0s", $time, message);
      end
    end
  endtask

  // HOST ACCESS ON PORT A
  reg        a_hold_claim = 1'b0;      // keep the claim after the access, for block tests
  reg        result_error;
  reg [31:0] result_data;

  task access(input write, input [23:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge system_clock);
      a_claim <= 1'b1;
      a_request <= 1'b1;
      a_write <= write;
      a_address <= address;
      a_write_data <= data;
      cycles = 0;
      @(posedge system_clock);
      while (!a_done && cycles < 20000) begin
        @(posedge system_clock);
        cycles = cycles + 1;
      end
      check(a_done, "access ends");
      result_error = a_error;
      result_data = a_read_data;
      a_request <= 1'b0;
      if (!a_hold_claim)
        a_claim <= 1'b0;
      @(posedge system_clock);
    end
  endtask

  task expect_read(input [23:0] address, input [31:0] value);
    begin
      access(1'b0, address, 32'd0);
      check(!result_error, "read without error");
      if (result_data !== value)
        $display("  address %h read %h expected %h", address, result_data, value);
      check(result_data === value, "read value");
    end
  endtask

  task expect_write(input [23:0] address, input [31:0] value, input error);
    begin
      access(1'b1, address, value);
      if (result_error !== error)
        $display("  address %h write error %b expected %b", address, result_error, error);
      check(result_error === error, "write outcome");
    end
  endtask

  task expect_read_error(input [23:0] address);
    begin
      access(1'b0, address, 32'd0);
      check(result_error === 1'b1, "read refused");
    end
  endtask

  // ARBITRATION
  integer a_served = 0;
  integer b_served = 0;
  integer served_order = 0;
  reg     b_running = 1'b0;

  // Writes SCRATCH count times from port B, with a claim per word or one claim for all.
  task hammer_port_b(input integer count, input [31:0] base, input hold_claim);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        @(posedge system_clock);
        b_claim <= 1'b1;
        b_request <= 1'b1;
        b_write <= 1'b1;
        b_address <= 24'h000008;
        b_write_data <= base + k;
        @(posedge system_clock);
        while (!b_done) @(posedge system_clock);
        check(!b_error, "port B write without error");
        b_served = b_served + 1;
        b_request <= 1'b0;
        if (!hold_claim)
          b_claim <= 1'b0;
      end
      if (hold_claim)
        @(posedge system_clock) b_claim <= 1'b0;
    end
  endtask

  // FASTEST SECOND WRITE
  // Port A writes MDIO_ACCESS and the second write follows as early as the bus takes it, from port A
  // with its claim held and its request low for one cycle, or from port B claiming throughout.
  reg second_error;

  task fast_second_write(input [23:0] first, input [23:0] second, input from_b);
    begin
      @(posedge system_clock);
      a_claim <= 1'b1;
      a_request <= 1'b1;
      a_write <= 1'b1;
      a_address <= first;
      a_write_data <= 32'h00010000;
      @(posedge system_clock);
      while (!a_granted) @(posedge system_clock);
      if (from_b) begin
        b_claim <= 1'b1;
        b_request <= 1'b1;
        b_write <= 1'b1;
        b_address <= second;
        b_write_data <= 32'h00020000;
      end
      while (!a_done) @(posedge system_clock);
      a_request <= 1'b0;
      if (from_b) begin
        a_claim <= 1'b0;
        @(posedge system_clock);
        while (!b_done) @(posedge system_clock);
        second_error = b_error;
        b_request <= 1'b0;
        b_claim <= 1'b0;
      end else begin
        @(posedge system_clock);
        a_request <= 1'b1;
        a_address <= second;
        a_write_data <= 32'h00030000;
        @(posedge system_clock);
        while (!a_done) @(posedge system_clock);
        second_error = a_error;
        a_request <= 1'b0;
        a_claim <= 1'b0;
      end
      @(posedge system_clock);
    end
  endtask

  // One request of one word from port B.
  reg b_result_error;

  task access_b(input write, input [23:0] address, input [31:0] data);
    begin
      @(posedge system_clock);
      b_claim <= 1'b1;
      b_request <= 1'b1;
      b_write <= write;
      b_address <= address;
      b_write_data <= data;
      @(posedge system_clock);
      while (!b_done) @(posedge system_clock);
      b_result_error = b_error;
      b_request <= 1'b0;
      b_claim <= 1'b0;
      @(posedge system_clock);
    end
  endtask

  // Block of words under one claim on port A.
  task block_a(input integer words, input [31:0] base);
    integer w;
    begin
      a_hold_claim = 1'b1;
      for (w = 0; w < words; w = w + 1)
        expect_write(24'h000008, base + w, 1'b0);
      a_hold_claim = 1'b0;
      @(posedge system_clock) a_claim <= 1'b0;
    end
  endtask


  // DONE ORDER
  // Each done is logged with its port, so a block of one port can be checked for words of the other.
  reg [1:0] done_log [0:1023];
  integer   done_count = 0;

  always @(posedge system_clock) begin
    if (a_done || b_done) begin
      done_log[done_count] = {b_done, a_done};
      done_count = done_count + 1;
    end
  end

  task expect_runs(input integer first, input integer run_length, input integer runs);
    integer r, w;
    reg     run_port;
    reg     good;
    begin
      good = done_count == first + run_length * runs;
      for (r = 0; r < runs && good; r = r + 1) begin
        run_port = done_log[first + r * run_length][1];
        for (w = 0; w < run_length; w = w + 1)
          if (done_log[first + r * run_length + w] != (run_port ? 2'b10 : 2'b01))
            good = 1'b0;
      end
      if (!good)
        $display("  done log from %0d: %0d entries, expected %0d runs of %0d", first, done_count - first,
                 runs, run_length);
      check(good, "blocks never interleave");
    end
  endtask

  // CASES
  integer k;
  integer block_index;
  integer first;
  integer wait_cycles;
  reg     granted_seen;
  reg     accepted_seen;
  reg     refused_seen;

  initial begin
    for (k = 0; k < 8192; k = k + 1)
      momentum_table[k] = 9'd0;

    repeat (4) @(posedge system_clock);
    power_up_reset <= 1'b0;
    system_reset <= 1'b0;
    repeat (6) @(posedge core_clock);
    core_reset <= 1'b0;
    repeat (300) @(posedge system_clock);

    $display("case system block");
    expect_read(24'h000000, 32'h4C314D55);
    expect_read(24'h000001, 32'h01020304);
    expect_read(24'h000002, 32'd19);
    expect_read(24'h000004, 32'h2F);
    expect_read(24'h000005, 32'd40000);
    expect_write(24'h000008, 32'hDEADBEEF, 1'b0);
    expect_read(24'h000008, 32'hDEADBEEF);
    expect_write(24'h000000, 32'd1, 1'b1);
    expect_read_error(24'h000009);
    expect_read_error(24'h00FFFF);
    expect_write(24'h000003, 32'hA, 1'b0);
    repeat (3) @(posedge system_clock);
    check(soft_reset_seen == 4'hA, "soft reset pulses");

    $display("case core defaults");
    expect_read(24'h010000, 32'd0);
    expect_read(24'h010002, 32'd3564);
    expect_read(24'h010003, 32'd7);
    expect_read(24'h010004, 32'd5);
    expect_read(24'h01000A, 32'd64);
    expect_read(24'h010005, 32'd0);
    expect_read(24'h010001, 32'b1010);
    expect_read(24'h010006, 32'h2AAAAAAA);
    expect_read(24'h010007, 32'h15555555);
    expect_read(24'h010008, 32'h00070DEB);
    expect_read(24'h010009, 32'd12345);
    expect_read(24'h01000B, 32'd0);
    expect_write(24'h010006, 32'd1, 1'b1);
    expect_read_error(24'h01000C);

    $display("case core settings");
    expect_write(24'h010002, 32'd3000, 1'b0);
    expect_write(24'h010004, 32'd3, 1'b0);
    expect_write(24'h010005, 32'h20000001, 1'b0);
    expect_write(24'h01000A, 32'd200, 1'b0);
    expect_read(24'h010002, 32'd3000);
    check(orbit_length == 12'd3000 && neighbor_read_delay == 3'd3, "settings reach the core");
    check(lane_mask == 30'h20000001 && eye_dwell == 16'd200, "mask and dwell reach the core");

    $display("case lane registers");
    expect_write(24'h010100 + 16 * 29, 32'h103, 1'b0);
    check(read_slot[59:58] == 2'd3 && read_slot[57:0] == 58'd0, "read slot of lane 29");
    check(relocks == 1, "relock pulse");
    expect_read(24'h010100 + 16 * 29, 32'd3);
    expect_read(24'h010100 + 16 * 17 + 3, {8'hC0, 3'd0, 5'd17, 5'd0, 3'd3, 8'h00});
    expect_read(24'h010100 + 16 * 0 + 1, {8'hC0, 3'd0, 5'd0, 5'd0, 3'd1, 8'h00});
    expect_read(24'h010100 + 16 * 29 + 5, {8'hC0, 3'd0, 5'd29, 5'd0, 3'd5, 8'h00});
    expect_read_error(24'h010100 + 16 * 3 + 6);
    expect_read_error(24'h010100 + 16 * 30);
    expect_write(24'h010100 + 16 * 3 + 1, 32'd0, 1'b1);

    $display("case window table");
    expect_write(24'h011000 + 2 * 45, 32'h89ABCDEF, 1'b0);
    check(window_writes == 0, "low half only stages");
    expect_write(24'h011001 + 2 * 45, 32'h2345, 1'b0);
    check(window_writes == 1 && last_window_seed == 6'd45, "high half commits");
    check(last_window_entry == {14'h2345, 32'h89ABCDEF}, "entry value");
    expect_read(24'h011000 + 2 * 45, 32'h89ABCDEF);
    expect_read(24'h011001 + 2 * 45, 32'h2345);
    expect_read(24'h011000 + 2 * 44, 32'd0);

    $display("case momentum table");
    expect_write(24'h020000 + 24'h2000 * 5 + 24'd1234, 32'h1A5, 1'b0);
    check(momentum_writes == 1 && last_momentum_slice == 3'd5, "momentum write strobe");
    expect_read(24'h020000 + 24'h2000 * 5 + 24'd1234, 32'h1A5);
    momentum_silent = 1'b1;
    expect_read_error(24'h020000 + 24'd77);
    momentum_silent = 1'b0;

    $display("case table access while running");
    expect_write(24'h010000, 32'd1, 1'b0);
    check(run, "run set");
    expect_write(24'h011000, 32'd5, 1'b1);
    expect_write(24'h011001, 32'd5, 1'b1);
    expect_write(24'h020000, 32'd5, 1'b1);
    expect_read_error(24'h020000);
    check(window_writes == 1 && momentum_writes == 1, "no table strobe while running");
    expect_read(24'h011000 + 2 * 45, 32'h89ABCDEF);
    expect_write(24'h010000, 32'd6, 1'b0);
    check(!run, "run cleared");

    $display("case search control while stopped");
    expect_write(24'h01000B, 32'hFFFFFFFF, 1'b0);
    expect_read(24'h01000B, 32'd1);
    check(charge_windows, "charge windows set");
    expect_write(24'h01000B, 32'hFFFFFFFE, 1'b0);
    expect_read(24'h01000B, 32'd0);
    check(!charge_windows, "charge windows cleared");

    $display("case search control written before run");
    expect_write(24'h01000B, 32'd1, 1'b0);
    expect_write(24'h010000, 32'd1, 1'b0);
    check(run && charge_windows, "run set with charge windows");
    expect_read(24'h01000B, 32'd1);

    $display("case search control refused while running");
    expect_write(24'h01000B, 32'd0, 1'b1);
    expect_write(24'h01000B, 32'd1, 1'b1);
    expect_read(24'h01000B, 32'd1);
    check(run && charge_windows, "refused writes change nothing");
    expect_write(24'h011000, 32'd5, 1'b1);
    expect_write(24'h011001, 32'd5, 1'b1);
    expect_write(24'h020000, 32'd5, 1'b1);
    check(window_writes == 1 && momentum_writes == 1, "tables still refused while running");

    $display("case core control writes keep search control");
    first = resyncs;
    expect_write(24'h010000, 32'd3, 1'b0);
    check(resyncs == first + 1 && run, "resync taken while running");
    check(charge_windows, "resync keeps charge windows");
    first = counter_clears;
    expect_write(24'h010000, 32'd5, 1'b0);
    check(counter_clears == first + 1 && charge_windows, "counter clear keeps charge windows");
    expect_write(24'h010000, 32'd0, 1'b0);
    check(!run && charge_windows, "stop keeps charge windows");
    expect_write(24'h010000, 32'd2, 1'b0);
    check(!run && charge_windows, "resync while stopped keeps charge windows");
    expect_read(24'h01000B, 32'd1);

    $display("case search control written after run");
    expect_write(24'h01000B, 32'd0, 1'b0);
    expect_write(24'h010000, 32'd1, 1'b0);
    expect_write(24'h01000B, 32'd1, 1'b1);
    check(run && !charge_windows, "write after run refused");
    expect_read(24'h01000B, 32'd0);
    expect_write(24'h010000, 32'd0, 1'b0);
    expect_write(24'h01000B, 32'd1, 1'b0);
    check(!run && charge_windows, "write taken once stopped");

    // Port B's request starts early, together with or late against port A's RUN write. The bus
    // grants whole requests, so the outcome is the order of the grants and never a mixture.
    $display("case search control and run on two ports");
    accepted_seen = 1'b0;
    refused_seen = 1'b0;
    for (k = 0; k < 6; k = k + 1) begin
      expect_write(24'h010000, 32'd0, 1'b0);
      expect_write(24'h01000B, 32'd0, 1'b0);
      fork
        begin
          repeat (k < 2 ? 400 : 0) @(posedge system_clock);
          expect_write(24'h010000, 32'd1, 1'b0);
        end
        begin
          repeat (k >= 4 ? 400 : 0) @(posedge system_clock);
          access_b(1'b1, 24'h01000B, 32'd1);
        end
      join
      check(run, "run write from port A taken");
      check(b_result_error == !charge_windows, "search control write either taken or refused whole");
      if (b_result_error)
        refused_seen = 1'b1;
      else
        accepted_seen = 1'b1;
      expect_read(24'h01000B, {31'd0, !b_result_error});
    end
    check(accepted_seen && refused_seen, "both orders seen");

    $display("case search control kept through a core reset");
    expect_write(24'h010000, 32'd0, 1'b0);
    expect_write(24'h01000B, 32'd1, 1'b0);
    expect_write(24'h010000, 32'd1, 1'b0);
    @(posedge core_clock) core_reset <= 1'b1;
    repeat (10) @(posedge system_clock);
    check(charge_windows, "charge windows kept in reset");
    @(posedge core_clock) core_reset <= 1'b0;
    repeat (20) @(posedge system_clock);
    expect_read(24'h01000B, 32'd1);
    check(run, "run kept through the core reset");
    expect_write(24'h01000B, 32'd0, 1'b1);
    check(charge_windows, "still refused while the kept run is set");
    expect_write(24'h010000, 32'd0, 1'b0);
    expect_write(24'h01000B, 32'd0, 1'b0);
    check(!charge_windows, "cleared once stopped");

    $display("case settings kept through a core reset");
    @(posedge core_clock) core_reset <= 1'b1;
    repeat (10) @(posedge system_clock);
    access(1'b0, 24'h010002, 32'd0);
    check(result_error, "core block refused while in reset");
    expect_read(24'h000000, 32'h4C314D55);
    @(posedge core_clock) core_reset <= 1'b0;
    repeat (20) @(posedge system_clock);
    expect_read(24'h010002, 32'd3000);
    expect_read(24'h010005, 32'h20000001);
    expect_read(24'h010100 + 16 * 29, 32'd3);
    expect_read(24'h011001 + 2 * 45, 32'h2345);
    expect_read(24'h01000B, 32'd0);

    $display("case two ports on one register");
    fork
      hammer_port_b(20, 32'hB0000000, 1'b0);
      for (k = 0; k < 20; k = k + 1) begin
        expect_write(24'h000008, 32'hA0000000 + k, 1'b0);
        a_served = a_served + 1;
      end
    join
    check(a_served == 20 && b_served == 20, "both ports served");
    access(1'b0, 24'h000008, 32'd0);
    check(result_data == 32'hA0000013 || result_data == 32'hB0000013, "last value from one whole request");


    $display("case ethernet and readout registers");
    expect_read(24'h000010, 32'd0);
    expect_read(24'h000014, 32'd0);
    expect_read(24'h000022, 32'd0);
    expect_read(24'h000033, 32'd0);
    expect_write(24'h000010, 32'hFFFFFFFF, 1'b0);
    expect_write(24'h000011, 32'h0A4C0105, 1'b0);
    expect_write(24'h000012, 32'h1234C351, 1'b0);
    expect_write(24'h000013, 32'hFFFF0242, 1'b0);
    expect_write(24'h000014, 32'h01020304, 1'b0);
    expect_read(24'h000010, 32'd3);
    expect_read(24'h000011, 32'h0A4C0105);
    expect_read(24'h000012, 32'h0000C351);
    expect_read(24'h000013, 32'h00000242);
    expect_read(24'h000014, 32'h01020304);
    check(readout_control == 2'd3 && readout_destination == 32'h0A4C0105, "readout settings reach the packer");
    check(readout_port == 16'hC351 && readout_mac == 48'h0242_0102_0304, "readout destination reaches the packer");
    expect_read(24'h000015, 32'h00000D06);
    expect_write(24'h000015, 32'd0, 1'b1);
    expect_write(24'h000020, 32'hFFFFFFFF, 1'b0);
    expect_write(24'h000021, 32'h00000211, 1'b0);
    expect_write(24'h000022, 32'h22334455, 1'b0);
    expect_write(24'h000023, 32'h0A000001, 1'b0);
    expect_write(24'h000031, 32'h00000266, 1'b0);
    expect_write(24'h000032, 32'h778899AA, 1'b0);
    expect_write(24'h000033, 32'h0A000002, 1'b0);
    expect_read(24'h000020, 32'd1);
    expect_read(24'h000030, 32'd0);
    expect_read(24'h000021, 32'h00000211);
    expect_read(24'h000032, 32'h778899AA);
    expect_read(24'h000033, 32'h0A000002);
    check(port_a_override && !port_b_override, "port override bits");
    check(port_a_mac == 48'h0211_2233_4455 && port_b_mac == 48'h0266_7788_99AA, "port MAC overrides");
    check(port_a_ip == 32'h0A000001 && port_b_ip == 32'h0A000002, "port IP overrides");
    expect_read(24'h000024, 32'd1);
    expect_read(24'h000034, 32'd2);
    expect_read(24'h000025, 32'hA0000001);
    expect_read(24'h000036, 32'hB0000002);
    expect_read(24'h000027, 32'hA0000003);
    expect_read(24'h000038, 32'hB0000004);
    expect_read(24'h00002B, 32'hA000000B);
    expect_read(24'h00003B, 32'hB000000B);
    for (k = 4; k < 9; k = k + 1)
      expect_write(24'h000020 + k, 32'd0, 1'b1);
    expect_write(24'h00002B, 32'd0, 1'b1);
    expect_read_error(24'h00002C);
    expect_read_error(24'h00003F);
    expect_read_error(24'h000016);

    $display("case MDIO access");
    expect_read(24'h000029, 32'h00001A2B);
    expect_write(24'h000039, 32'h0452ABCD, 1'b0);
    @(posedge system_clock);
    check(mdio_starts == 1 && last_mdio_port && last_mdio_command == 27'h452ABCD, "MDIO access starts on port B");
    mdio_busy = 2'b01;
    expect_read(24'h000029, 32'h80001A2B);
    expect_write(24'h000029, 32'h00010000, 1'b1);
    check(mdio_starts == 1, "no MDIO access started while busy");
    mdio_busy = 2'b00;
    expect_write(24'h000029, 32'h00010000, 1'b0);
    @(posedge system_clock);
    check(mdio_starts == 2 && !last_mdio_port && last_mdio_command == 27'h0010000, "MDIO access starts on port A");

    $display("case MDIO write at the fastest request after a start");
    mdio_follow = 1'b1;
    fast_second_write(24'h000029, 24'h000029, 1'b0);
    check(second_error, "second write on the same port refused while the master is busy");
    repeat (60) @(posedge system_clock);
    fast_second_write(24'h000029, 24'h000039, 1'b0);
    check(!second_error, "write to the other port's master taken");
    repeat (60) @(posedge system_clock);
    fast_second_write(24'h000039, 24'h000039, 1'b1);
    check(second_error, "write from the other port refused while the master is busy");
    repeat (60) @(posedge system_clock);
    check(busy_starts == 0, "no MDIO start reaches a busy master");
    mdio_follow = 1'b0;
    mdio_busy = 2'b00;

    $display("case settings kept through a system reset");
    @(posedge system_clock) system_reset <= 1'b1;
    repeat (4) @(posedge system_clock);
    system_reset <= 1'b0;
    repeat (300) @(posedge system_clock);
    expect_read(24'h000008, 32'd0);
    expect_read(24'h000011, 32'h0A4C0105);
    expect_read(24'h000022, 32'h22334455);
    check(port_a_override && readout_control == 2'd3, "settings kept");
    @(posedge system_clock) begin
      power_up_reset <= 1'b1;
      system_reset <= 1'b1;
    end
    repeat (4) @(posedge system_clock);
    power_up_reset <= 1'b0;
    system_reset <= 1'b0;
    repeat (300) @(posedge system_clock);
    expect_read(24'h000011, 32'd0);
    expect_read(24'h000022, 32'd0);
    check(!port_a_override && readout_control == 2'd0 && port_a_ip == 32'd0, "settings cleared at power-up");

    $display("case word request without a claim");
    @(posedge system_clock);
    b_request <= 1'b1;
    b_write <= 1'b0;
    b_address <= 24'h000000;
    granted_seen = 1'b0;
    for (k = 0; k < 50; k = k + 1) begin
      @(posedge system_clock);
      if (b_done || b_granted)
        granted_seen = 1'b1;
    end
    check(!granted_seen, "request without a claim not taken");
    b_request <= 1'b0;

    $display("case two ports claiming at once");
    @(posedge system_clock) begin
      a_claim <= 1'b1;
      b_claim <= 1'b1;
    end
    repeat (3) @(posedge system_clock);
    check(a_granted != b_granted, "one port granted");
    check(b_granted, "round robin starts with the port not granted last");
    repeat (20) @(posedge system_clock);
    check(b_granted && !a_granted, "grant held while claimed");
    b_claim <= 1'b0;
    repeat (3) @(posedge system_clock);
    check(a_granted && !b_granted, "grant passes when the claim falls");
    b_claim <= 1'b1;
    repeat (3) @(posedge system_clock);
    a_claim <= 1'b0;
    repeat (3) @(posedge system_clock);
    check(b_granted && !a_granted, "waiting port granted next");
    a_claim <= 1'b1;
    b_claim <= 1'b0;
    repeat (3) @(posedge system_clock);
    a_claim <= 1'b0;
    repeat (3) @(posedge system_clock);
    a_claim <= 1'b1;
    b_claim <= 1'b1;
    repeat (3) @(posedge system_clock);
    check(b_granted, "round robin after a grant of port A");
    a_claim <= 1'b0;
    b_claim <= 1'b0;
    repeat (3) @(posedge system_clock);

    $display("case claim dropped while waiting");
    a_claim <= 1'b1;
    repeat (3) @(posedge system_clock);
    check(a_granted, "port A granted");
    b_claim <= 1'b1;
    repeat (10) @(posedge system_clock);
    b_claim <= 1'b0;
    repeat (10) @(posedge system_clock);
    a_claim <= 1'b0;
    granted_seen = 1'b0;
    for (k = 0; k < 20; k = k + 1) begin
      @(posedge system_clock);
      if (b_granted)
        granted_seen = 1'b1;
    end
    check(!granted_seen && !a_granted, "dropped claim never granted");
    expect_read(24'h000000, 32'h4C314D55);

    $display("case blocks of two ports never interleave");
    first = done_count;
    fork
      for (k = 0; k < 4; k = k + 1)
        block_a(16, 32'hA1000000 + 32'h100 * k);
      for (block_index = 0; block_index < 4; block_index = block_index + 1)
        hammer_port_b(16, 32'hB1000000 + 32'h100 * block_index, 1'b1);
    join
    expect_runs(first, 16, 8);
    access(1'b0, 24'h000008, 32'd0);
    check(result_data == 32'hA100030F || result_data == 32'hB100030F, "last block's last word");

    $display("case soft reset waits for the claim");
    a_hold_claim = 1'b1;
    expect_write(24'h000003, 32'h1, 1'b0);
    repeat (20) @(posedge system_clock);
    check(soft_reset_seen == 4'hA, "no soft reset while claimed");
    b_claim <= 1'b1;
    a_claim <= 1'b0;
    a_hold_claim = 1'b0;
    wait_cycles = 0;
    while (soft_reset_seen != 4'hB && wait_cycles < 10) begin
      @(posedge system_clock);
      wait_cycles = wait_cycles + 1;
    end
    check(soft_reset_seen == 4'hB, "soft reset once the claim falls");
    granted_seen = 1'b0;
    for (k = 0; k < 60; k = k + 1) begin
      @(posedge system_clock);
      if (b_granted)
        granted_seen = 1'b1;
    end
    check(!granted_seen, "no grant while the soft reset is on its way");
    wait_cycles = 0;
    while (!b_granted && wait_cycles < 20) begin
      @(posedge system_clock);
      wait_cycles = wait_cycles + 1;
    end
    check(b_granted, "grant after the hold");
    b_claim <= 1'b0;
    repeat (3) @(posedge system_clock);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
