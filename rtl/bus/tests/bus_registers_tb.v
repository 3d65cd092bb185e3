// Register map tests through the register bus, the core bridge and the core registers.
`timescale 1ps/1ps

module bus_registers_tb;

  // CLOCKS AND RESETS
  reg system_clock = 1'b0;
  reg core_clock = 1'b0;
  always #4000 system_clock = !system_clock;
  always #4167 core_clock = !core_clock;

  reg system_reset = 1'b1;
  reg core_reset = 1'b1;

  // HOST PORTS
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

  register_bus #(.FIRMWARE_VERSION(32'h0102_0304)) bus (
    .clock(system_clock), .reset(system_reset),
    .host_a_request(a_request), .host_a_write(a_write), .host_a_address(a_address),
    .host_a_write_data(a_write_data), .host_a_done(a_done), .host_a_error(a_error),
    .host_a_read_data(a_read_data),
    .host_b_request(b_request), .host_b_write(b_write), .host_b_address(b_address),
    .host_b_write_data(b_write_data), .host_b_done(b_done), .host_b_error(b_error),
    .host_b_read_data(b_read_data),
    .geographic_address(5'd19), .clock_status({4'b1011, core_ready_system, 1'b1}),
    .crossing_clock_frequency(32'd40000), .soft_reset(soft_reset),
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
  wire        run, resync_request, counter_clear;
  wire [11:0] orbit_length;
  wire [3:0]  output_delay;
  wire [2:0]  neighbor_read_delay;
  wire [15:0] eye_dwell;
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
    .running(run), .grid_good(1'b1), .counter_set(1'b0), .resync_active(1'b1),
    .lane_locked(30'h2AAAAAAA), .lane_active(30'h15555555),
    .crossing_counter(32'h0007_0DEB), .accept_count(32'd12345),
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
  reg        result_error;
  reg [31:0] result_data;

  task access(input write, input [23:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge system_clock);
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

  task hammer_port_b(input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        @(posedge system_clock);
        b_request <= 1'b1;
        b_write <= 1'b1;
        b_address <= 24'h000008;
        b_write_data <= 32'hB0000000 + k;
        @(posedge system_clock);
        while (!b_done) @(posedge system_clock);
        b_served = b_served + 1;
        b_request <= 1'b0;
      end
    end
  endtask

  // CASES
  integer k;

  initial begin
    for (k = 0; k < 8192; k = k + 1)
      momentum_table[k] = 9'd0;

    repeat (4) @(posedge system_clock);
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
    expect_read_error(24'h000006);
    expect_read_error(24'h00FFFF);
    expect_write(24'h000003, 32'hA, 1'b0);
    repeat (2) @(posedge system_clock);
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
    expect_write(24'h010006, 32'd1, 1'b1);
    expect_read_error(24'h01000B);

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

    $display("case two ports on one register");
    fork
      hammer_port_b(20);
      for (k = 0; k < 20; k = k + 1) begin
        expect_write(24'h000008, 32'hA0000000 + k, 1'b0);
        a_served = a_served + 1;
      end
    join
    check(a_served == 20 && b_served == 20, "both ports served");
    access(1'b0, 24'h000008, 32'd0);
    check(result_data == 32'hA0000013 || result_data == 32'hB0000013, "last value from one whole request");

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
