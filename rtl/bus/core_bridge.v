// Register bridge from the system clock to the core clock with a four-phase level handshake.

module core_bridge #(
  parameter TIMEOUT_CYCLES = 4096,
  parameter READY_LOST_CYCLES = 16,
  parameter DRAIN_CYCLES = 256
) (
  // SYSTEM SIDE
  input  wire        system_clock,
  input  wire        system_reset,
  input  wire        system_request,
  input  wire        system_write,
  input  wire [23:0] system_address,
  input  wire [31:0] system_write_data,
  output reg         system_done,
  output reg         system_error,
  output reg  [31:0] system_read_data,
  output wire        core_ready_system,
  input  wire        core_clock_good,

  // CORE SIDE
  input  wire        core_clock,
  input  wire        core_reset,
  output reg         core_request,
  output reg         core_write,
  output reg  [23:0] core_address,
  output reg  [31:0] core_write_data,
  input  wire        core_done,
  input  wire        core_error,
  input  wire [31:0] core_read_data
);

  localparam [2:0] SYSTEM_IDLE = 3'd0;
  localparam [2:0] SYSTEM_START = 3'd1;
  localparam [2:0] SYSTEM_REQUEST = 3'd2;
  localparam [2:0] SYSTEM_RELEASE = 3'd3;
  localparam [2:0] SYSTEM_DRAIN = 3'd4;

  localparam [1:0] CORE_IDLE = 2'd0;
  localparam [1:0] CORE_BUSY = 2'd1;
  localparam [1:0] CORE_ACKNOWLEDGE = 2'd2;

  // CROSSING LEVELS
  reg request;          // system to core
  reg acknowledge;      // core to system
  reg core_ready;       // core to system

  // Held stable from the rise of request until the core has taken it.
  reg        held_write;
  reg [23:0] held_address;
  reg [31:0] held_write_data;

  // Held stable from the rise of acknowledge until the next access.
  reg        result_error;
  reg [31:0] result_read_data;

  // SYSTEM SYNCHRONIZERS
  // The acknowledge synchronizer resets high so that a system reset never
  // mistakes an acknowledge still in flight for an idle core.
  (* ASYNC_REG = "TRUE" *) reg acknowledge_sync_0;
  (* ASYNC_REG = "TRUE" *) reg acknowledge_sync_1;
  (* ASYNC_REG = "TRUE" *) reg ready_sync_0;
  (* ASYNC_REG = "TRUE" *) reg ready_sync_1;

  always @(posedge system_clock) begin
    if (system_reset) begin
      acknowledge_sync_0 <= 1'b1;
      acknowledge_sync_1 <= 1'b1;
      ready_sync_0 <= 1'b0;
      ready_sync_1 <= 1'b0;
    end else begin
      acknowledge_sync_0 <= acknowledge;
      acknowledge_sync_1 <= acknowledge_sync_0;
      ready_sync_0 <= core_ready;
      ready_sync_1 <= ready_sync_0;
    end
  end

  // The core flag freezes when the crossing clock stops, so the system side
  // also needs the crossing PLL lock and the clock-present flag to call the core ready.
  wire ready = ready_sync_1 && core_clock_good;

  assign core_ready_system = ready;

  // SYSTEM STATE MACHINE
  reg [2:0]  system_state;
  reg [12:0] timer;
  reg [4:0]  ready_lost;
  reg        request_seen_low;

  wire timer_expired = timer == TIMEOUT_CYCLES - 1;
  wire drain_expired = timer == DRAIN_CYCLES - 1;

  always @(posedge system_clock) begin
    system_done <= 1'b0;

    if (system_reset) begin
      system_state <= SYSTEM_DRAIN;
      request <= 1'b0;
      timer <= 13'd0;
      ready_lost <= 5'd0;
      request_seen_low <= 1'b0;
      system_error <= 1'b0;
      system_read_data <= 32'd0;
    end else begin
      timer <= timer + 13'd1;

      if (!system_request)
        request_seen_low <= 1'b1;

      // A core that lost its clock may never drop the acknowledge, so an access
      // that arrives during the release or the drain is refused at once. A core
      // that is only in reset keeps the old rule and is waited for.
      if ((system_state == SYSTEM_RELEASE || system_state == SYSTEM_DRAIN) && system_request && request_seen_low && !core_clock_good) begin
        request_seen_low <= 1'b0;
        system_done <= 1'b1;
        system_error <= 1'b1;
        system_read_data <= 32'd0;
      end

      case (system_state)
        SYSTEM_IDLE: begin
          timer <= 13'd0;
          if (system_request && request_seen_low) begin
            request_seen_low <= 1'b0;
            if (!ready) begin
              system_done <= 1'b1;
              system_error <= 1'b1;
              system_read_data <= 32'd0;
            end else begin
              system_state <= SYSTEM_START;
            end
          end
        end

        // wait for the previous acknowledge to fall
        SYSTEM_START: begin
          if (!ready || timer_expired) begin
            system_done <= 1'b1;
            system_error <= 1'b1;
            system_read_data <= 32'd0;
            system_state <= SYSTEM_IDLE;
          end else if (!acknowledge_sync_1) begin
            held_write <= system_write;
            held_address <= system_address;
            held_write_data <= system_write_data;
            request <= 1'b1;
            timer <= 13'd0;
            ready_lost <= 5'd0;
            system_state <= SYSTEM_REQUEST;
          end
        end

        // A low ready flag ends the access only after READY_LOST_CYCLES,
        // because the core may have armed and taken the request just before
        // its ready flag rose again.
        SYSTEM_REQUEST: begin
          ready_lost <= ready ? 5'd0 : ready_lost + 5'd1;
          if (acknowledge_sync_1) begin
            system_done <= 1'b1;
            system_error <= result_error;
            system_read_data <= result_read_data;
            request <= 1'b0;
            timer <= 13'd0;
            system_state <= SYSTEM_RELEASE;
          end else if (timer_expired || ready_lost == READY_LOST_CYCLES - 1) begin
            system_done <= 1'b1;
            system_error <= 1'b1;
            system_read_data <= 32'd0;
            request <= 1'b0;
            timer <= 13'd0;
            system_state <= SYSTEM_DRAIN;
          end
        end

        SYSTEM_RELEASE: begin
          if (!acknowledge_sync_1) begin
            system_state <= SYSTEM_IDLE;
          end else if (timer_expired) begin
            timer <= 13'd0;
            system_state <= SYSTEM_DRAIN;
          end
        end

        // Hold the request low long enough for the core to see it low and
        // finish any access it took before a system reset or a timeout.
        default: begin
          if (drain_expired)
            system_state <= SYSTEM_IDLE;
        end
      endcase
    end
  end

  // CORE SYNCHRONIZER
  // The request synchronizer resets high so that the core must see the
  // request low after its reset before it takes one.
  (* ASYNC_REG = "TRUE" *) reg request_sync_0;
  (* ASYNC_REG = "TRUE" *) reg request_sync_1;

  always @(posedge core_clock) begin
    if (core_reset) begin
      request_sync_0 <= 1'b1;
      request_sync_1 <= 1'b1;
    end else begin
      request_sync_0 <= request;
      request_sync_1 <= request_sync_0;
    end
  end

  // CORE STATE MACHINE
  reg [1:0] core_state;
  reg       armed;

  always @(posedge core_clock) begin
    core_request <= 1'b0;

    if (core_reset) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (!request_sync_1) begin
            armed <= 1'b1;
            core_ready <= 1'b1;
          end else if (armed) begin
            core_request <= 1'b1;
            core_write <= held_write;
            core_address <= held_address;
            core_write_data <= held_write_data;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (core_done) begin
            result_error <= core_error;
            result_read_data <= core_read_data;
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync_1) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
