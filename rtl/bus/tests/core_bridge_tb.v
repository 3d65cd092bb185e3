// Directed tests of the core bridge with resets on either side.
`timescale 1ps/1ps

module core_bridge_tb;

  localparam TIMEOUT_CYCLES = 4096;

  // CLOCKS
  reg system_clock = 1'b0;
  reg core_clock = 1'b0;
  reg core_clock_enable = 1'b1;
  reg core_clock_good = 1'b1;

  always #4000 system_clock = !system_clock;
  always #4167 if (core_clock_enable) core_clock = !core_clock;

  reg system_reset = 1'b1;
  reg core_reset = 1'b1;

  // DEVICE
  reg         system_request = 1'b0;
  reg         system_write = 1'b0;
  reg  [23:0] system_address = 24'd0;
  reg  [31:0] system_write_data = 32'd0;
  wire        system_done;
  wire        system_error;
  wire [31:0] system_read_data;
  wire        core_ready_system;
  wire        core_request;
  wire        core_write;
  wire [23:0] core_address;
  wire [31:0] core_write_data;
  reg         core_done = 1'b0;
  reg         core_error = 1'b0;
  reg  [31:0] core_read_data = 32'd0;

  core_bridge #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) bridge (
    .system_clock(system_clock), .system_reset(system_reset),
    .system_request(system_request), .system_write(system_write),
    .system_address(system_address), .system_write_data(system_write_data),
    .system_done(system_done), .system_error(system_error),
    .system_read_data(system_read_data), .core_ready_system(core_ready_system),
    .core_clock_good(core_clock_good), .core_clock(core_clock), .core_reset(core_reset),
    .core_request(core_request), .core_write(core_write),
    .core_address(core_address), .core_write_data(core_write_data),
    .core_done(core_done), .core_error(core_error), .core_read_data(core_read_data));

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

  // CORE RESPONDER
  // Every address is executed at most once in these tests, so the log is
  // indexed by the low address bits. Read data returns the address.
  integer executions [0:255];
  time    executed_at [0:255];
  integer latency = 2;
  reg     respond = 1'b1;
  integer countdown = -1;
  integer index;

  initial
    for (index = 0; index < 256; index = index + 1) begin
      executions[index] = 0;
      executed_at[index] = 0;
    end

  always @(posedge core_clock) begin
    core_done <= 1'b0;
    if (core_reset) begin
      countdown <= -1;
    end else if (core_request) begin
      executions[core_address[7:0]] = executions[core_address[7:0]] + 1;
      executed_at[core_address[7:0]] = $time;
      if (core_write)
        check(core_write_data == {8'h5A, core_address}, "write data belongs to the access");
      core_read_data <= {8'hA5, core_address};
      countdown <= latency;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
    end else if (countdown == 0 && respond) begin
      core_done <= 1'b1;
      countdown <= -1;
    end
  end

  // HOST ACCESS
  reg        result_error;
  reg        abandoned;
  reg [31:0] result_data;
  time       result_time;
  integer    wait_cycles;

  task access(input write, input [23:0] address);
    begin
      @(posedge system_clock);
      system_request <= 1'b1;
      system_write <= write;
      system_address <= address;
      system_write_data <= {8'h5A, address};
      wait_cycles = 0;
      @(posedge system_clock);
      abandoned = 1'b0;
      while (!system_done && !abandoned && wait_cycles < 3 * TIMEOUT_CYCLES) begin
        @(posedge system_clock);
        wait_cycles = wait_cycles + 1;
        abandoned = abandoned || system_reset;
      end
      result_error = system_error;
      result_data = system_read_data;
      result_time = $time;
      check(system_done || abandoned, "access ends");
      system_request <= 1'b0;
      @(posedge system_clock);
    end
  endtask

  task expect_done(input [23:0] address, input write);
    begin
      access(write, address);
      check(!result_error, "access done without error");
      check(executions[address[7:0]] == 1, "executed exactly once");
      if (!write)
        check(result_data == {8'hA5, address}, "read data belongs to the access");
    end
  endtask

  task system_cycles(input integer count);
    repeat (count) @(posedge system_clock);
  endtask

  task core_cycles(input integer count);
    repeat (count) @(posedge core_clock);
  endtask

  task pulse_core_reset(input integer cycles);
    begin
      @(posedge core_clock);
      core_reset <= 1'b1;
      core_cycles(cycles);
      core_reset <= 1'b0;
    end
  endtask

  task pulse_system_reset(input integer cycles);
    begin
      @(posedge system_clock);
      system_reset <= 1'b1;
      system_cycles(cycles);
      system_reset <= 1'b0;
    end
  endtask

  task wait_ready;
    begin
      wait_cycles = 0;
      while (!core_ready_system && wait_cycles < 1000) begin
        @(posedge system_clock);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // Every case ends with an undisturbed access, which must work.
  task settle_and_probe(input [23:0] address);
    begin
      system_cycles(400);
      wait_ready;
      check(core_ready_system, "core ready after the case");
      expect_done(address, 1'b0);
    end
  endtask

  // CASES
  integer executions_before;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("core_bridge_tb.vcd");
      $dumpvars(0, core_bridge_tb);
    end

    system_cycles(4);
    system_reset <= 1'b0;
    core_cycles(6);
    core_reset <= 1'b0;
    system_cycles(300);
    wait_ready;

    $display("case normal read and write");
    expect_done(24'h010001, 1'b1);
    expect_done(24'h010002, 1'b0);
    $display("  read took %0d system cycles from request to done", wait_cycles + 1);
    expect_done(24'h010003, 1'b0);

    $display("case access while the core is in reset");
    @(posedge core_clock) core_reset <= 1'b1;
    system_cycles(8);
    access(1'b1, 24'h010010);
    check(result_error, "refused while in reset");
    check(wait_cycles < 4, "refused at once");
    core_cycles(20);
    core_reset <= 1'b0;
    settle_and_probe(24'h010011);
    check(executions[8'h10] == 0, "refused access never executed");

    $display("case access in the first cycle after the core reset ends");
    pulse_core_reset(10);
    access(1'b0, 24'h010020);
    check(result_error ? executions[8'h20] == 0 : executions[8'h20] == 1, "first access refused or done once");
    check(result_error || result_data == {8'hA5, 24'h010020}, "first access data");
    settle_and_probe(24'h010021);
    check(executions[8'h20] <= 1, "first access at most once");

    $display("case core reset while the core holds the access");
    latency = 40;
    fork
      access(1'b1, 24'h010030);
      begin
        wait (core_request);
        core_cycles(5);
        pulse_core_reset(3);
      end
    join
    latency = 2;
    check(result_error, "access cut by a core reset ends with an error");
    check(executions[8'h30] == 1, "cut access taken once before the reset");
    settle_and_probe(24'h010031);
    check(executions[8'h30] == 1, "cut access never taken again");

    $display("case core reset while the request is in the synchronizer");
    fork
      access(1'b1, 24'h010040);
      begin
        @(posedge system_clock);
        @(posedge system_clock);
        pulse_core_reset(1);
      end
    join
    executions_before = executions[8'h40];
    check(result_error ? executions[8'h40] <= 1 : executions[8'h40] == 1, "access in flight at a core reset");
    settle_and_probe(24'h010041);
    check(executions[8'h40] == executions_before, "no execution after the access ended");

    $display("case one-cycle core reset at every phase of an access");
    // The two clocks slip by a third of a nanosecond per cycle, so the
    // waits of 101 cycles walk the reset across both clock phases too.
    latency = 12;
    for (index = 0; index < 64; index = index + 1) begin
      system_cycles(101);
      fork
        access(1'b1, 24'h010080 + index);
        begin
          system_cycles(index % 4);
          pulse_core_reset(1);
        end
      join
      executions_before = executions[8'h80 + index];
      check(executions_before <= 1, "at most once across a core reset");
      check(result_error || executions_before == 1, "done means executed");
      system_cycles(100);
      check(executions[8'h80 + index] == executions_before, "no execution after the access ended");
    end
    latency = 2;
    settle_and_probe(24'h0100C0);

    $display("case system reset while the core holds the access");
    latency = 40;
    fork
      access(1'b1, 24'h010050);
      begin
        wait (core_request);
        system_cycles(3);
        pulse_system_reset(2);
      end
    join
    latency = 2;
    check(abandoned, "access abandoned by the system reset");
    $display("case access in the first cycle after the system reset ends");
    expect_done(24'h010051, 1'b0);
    check(executions[8'h50] == 1, "abandoned access executed once");
    settle_and_probe(24'h010052);

    $display("case system reset while the request is in the synchronizer");
    fork
      access(1'b1, 24'h010060);
      begin
        system_cycles(2);
        pulse_system_reset(1);
      end
    join
    expect_done(24'h010061, 1'b0);
    check(executions[8'h60] <= 1, "abandoned access at most once");

    $display("case core clock stops during an access");
    latency = 40;
    fork
      access(1'b1, 24'h010070);
      begin
        wait (core_request);
        core_cycles(3);
        core_clock_enable = 1'b0;
      end
    join
    check(result_error, "stopped core times out");
    check(wait_cycles >= TIMEOUT_CYCLES - 8 && wait_cycles <= TIMEOUT_CYCLES + 8, "timeout length");
    latency = 2;
    access(1'b0, 24'h010071);
    check(result_error, "access while the core clock is stopped is refused");
    check(executions[8'h71] == 0, "refused access not executed");
    core_reset <= 1'b1;
    system_cycles(20);
    core_clock_enable = 1'b1;
    core_cycles(10);
    core_reset <= 1'b0;
    settle_and_probe(24'h010072);
    check(executions[8'h70] == 1 && executions[8'h71] == 0, "no late execution after the clock returns");

    $display("case core clock stops with the acknowledge in flight");
    latency = 0;
    fork
      access(1'b0, 24'h0100E0);
      begin
        @(posedge bridge.acknowledge);
        core_clock_enable = 1'b0;
      end
    join
    check(result_error ? 1'b1 : result_data == {8'hA5, 24'h0100E0}, "access with the acknowledge in flight");
    check(executions[8'hE0] == 1, "taken once before the clock stopped");
    system_cycles(300);
    access(1'b0, 24'h0100E1);
    check(result_error, "access behind a frozen acknowledge is refused");
    check(executions[8'hE1] == 0, "refused access not executed");
    core_reset <= 1'b1;
    system_cycles(20);
    core_clock_enable = 1'b1;
    core_cycles(10);
    core_reset <= 1'b0;
    latency = 2;
    settle_and_probe(24'h0100E2);
    check(executions[8'hE0] == 1 && executions[8'hE1] == 0, "no late execution after the clock returns");

    $display("case crossing clock lost with the core flag frozen");
    core_clock_enable = 1'b0;
    system_cycles(4);
    core_clock_good = 1'b0;
    system_cycles(1);
    check(!core_ready_system, "core not ready once the crossing clock is lost");
    access(1'b0, 24'h0100F0);
    check(result_error, "access refused while the crossing clock is lost");
    check(wait_cycles <= 4, "refusal within four system cycles");
    $display("refused after %0d system cycles", wait_cycles);
    check(executions[8'hF0] == 0, "refused access not executed");
    core_reset <= 1'b1;
    system_cycles(20);
    core_clock_enable = 1'b1;
    core_clock_good = 1'b1;
    core_cycles(10);
    core_reset <= 1'b0;
    settle_and_probe(24'h0100F1);

    $display("case timeout then late completion");
    respond = 1'b0;
    access(1'b0, 24'h0100D0);
    check(result_error, "silent core times out");
    check(executions[8'hD0] == 1, "timed-out access taken before the timeout");
    check(executed_at[8'hD0] < result_time, "taken before the error");
    respond = 1'b1;
    expect_done(24'h0100D1, 1'b0);
    check(executions[8'hD0] == 1, "timed-out access not taken again");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1_000_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
