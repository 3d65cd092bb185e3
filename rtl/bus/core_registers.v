// Core block of the register map on the core clock.

module core_registers #(
  parameter [3:0] OUTPUT_DELAY_DEFAULT = 4'd0,
  parameter LANE_READ_LATENCY = 2,
  parameter MOMENTUM_READ_LIMIT = 32
) (
  input  wire         clock,
  input  wire         reset,

  // CORE REGISTER PORT
  input  wire         core_request,
  input  wire         core_write,
  input  wire [23:0]  core_address,
  input  wire [31:0]  core_write_data,
  output reg          core_done,
  output reg          core_error,
  output reg  [31:0]  core_read_data,

  // CONTROL
  output reg          run,
  output reg          resync_request,
  output reg          counter_clear,
  output reg  [11:0]  orbit_length,
  output reg  [3:0]   output_delay,
  output reg  [2:0]   neighbor_read_delay,
  output reg  [15:0]  eye_dwell,
  output reg  [29:0]  lane_mask,
  output reg  [59:0]  read_slot,
  output reg  [29:0]  relock,
  output reg          charge_windows,
  output reg  [11:0]  lane_error_limit,

  // STATUS
  input  wire         running,
  input  wire         grid_good,
  input  wire         counter_set,
  input  wire         resync_active,
  input  wire [29:0]  lane_locked,
  input  wire [29:0]  lane_active,
  input  wire [31:0]  crossing_counter,
  input  wire [31:0]  accept_count,
  input  wire         command_lane_limit,
  input  wire [31:0]  command_errors,

  // LANE REGISTERS
  output reg  [4:0]   lane_select,
  output reg  [2:0]   lane_register,
  input  wire [31:0]  lane_read_data,

  // TABLES
  output reg          window_write,
  output reg  [5:0]   window_seed,
  output reg  [45:0]  window_entry,
  output reg          momentum_write,
  output reg  [2:0]   momentum_slice,
  output reg  [12:0]  momentum_address,
  output reg  [8:0]   momentum_data,
  output reg          momentum_read,
  input  wire         momentum_read_valid,
  input  wire [8:0]   momentum_read_data,

  // READOUT REGISTER PORT
  output reg          readout_request,
  output wire         readout_write,
  output wire [23:0]  readout_address,
  output wire [31:0]  readout_write_data,
  input  wire         readout_done,
  input  wire         readout_error,
  input  wire [31:0]  readout_read_data
);

  localparam [23:0] ADDRESS_CORE_CONTROL = 24'h010000;
  localparam [23:0] ADDRESS_CORE_STATUS = 24'h010001;
  localparam [23:0] ADDRESS_ORBIT_LENGTH = 24'h010002;
  localparam [23:0] ADDRESS_OUTPUT_DELAY = 24'h010003;
  localparam [23:0] ADDRESS_NEIGHBOR_READ_DELAY = 24'h010004;
  localparam [23:0] ADDRESS_LANE_MASK = 24'h010005;
  localparam [23:0] ADDRESS_LANE_LOCKED = 24'h010006;
  localparam [23:0] ADDRESS_LANE_ACTIVE = 24'h010007;
  localparam [23:0] ADDRESS_CROSSING_COUNTER = 24'h010008;
  localparam [23:0] ADDRESS_ACCEPT_COUNT = 24'h010009;
  localparam [23:0] ADDRESS_EYE_DWELL = 24'h01000A;
  localparam [23:0] ADDRESS_SEARCH_CONTROL = 24'h01000B;
  localparam [23:0] ADDRESS_LANE_ERROR_LIMIT = 24'h01000D;
  localparam [23:0] ADDRESS_COMMAND_ERRORS = 24'h01000E;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LANE_READ = 3'd1;
  localparam [2:0] WINDOW_READ = 3'd2;
  localparam [2:0] MOMENTUM_READ = 3'd3;
  localparam [2:0] FINISH = 3'd4;
  localparam [2:0] ACCESS = 3'd5;
  localparam [2:0] READOUT_WAIT = 3'd6;

  // The bridge holds the access, so the readout unit takes it straight from the port.
  assign readout_write = core_write;
  assign readout_address = core_address;
  assign readout_write_data = core_write_data;

  // SETTINGS
  // Settings have power-up values and no core reset, because the board must
  // come back to its fixed latency after a crossing-clock loss without the
  // host loading them again. Read slots and the lane mask are calibrated
  // settings in the same way as the tables.
  initial begin
    run = 1'b0;
    charge_windows = 1'b0;
    orbit_length = 12'd3564;
    output_delay = OUTPUT_DELAY_DEFAULT;
    neighbor_read_delay = 3'd5;
    eye_dwell = 16'd64;
    lane_mask = 30'd0;
    read_slot = 60'd0;
    lane_error_limit = 12'd2047;
  end

  // WINDOW SHADOW
  (* ram_style = "distributed" *) reg [45:0] window_shadow [0:63];
  reg [45:0] window_shadow_read;
  reg [31:0] window_low;
  integer seed;

  initial
    for (seed = 0; seed < 64; seed = seed + 1)
      window_shadow[seed] = 46'd0;

  always @(posedge clock)
    window_shadow_read <= window_shadow[core_address[6:1]];

  // DECODE
  // The address is held by the bridge for the whole access, so the selects are
  // registered every cycle and used one cycle after the request.
  localparam [3:0] SELECT_CORE_CONTROL = 4'd0;
  localparam [3:0] SELECT_CORE_STATUS = 4'd1;
  localparam [3:0] SELECT_ORBIT_LENGTH = 4'd2;
  localparam [3:0] SELECT_OUTPUT_DELAY = 4'd3;
  localparam [3:0] SELECT_NEIGHBOR_READ_DELAY = 4'd4;
  localparam [3:0] SELECT_LANE_MASK = 4'd5;
  localparam [3:0] SELECT_LANE_LOCKED = 4'd6;
  localparam [3:0] SELECT_LANE_ACTIVE = 4'd7;
  localparam [3:0] SELECT_CROSSING_COUNTER = 4'd8;
  localparam [3:0] SELECT_ACCEPT_COUNT = 4'd9;
  localparam [3:0] SELECT_EYE_DWELL = 4'd10;
  localparam [3:0] SELECT_SEARCH_CONTROL = 4'd11;
  localparam [3:0] SELECT_LANE_ERROR_LIMIT = 4'd13;
  localparam [3:0] SELECT_COMMAND_ERRORS = 4'd14;
  localparam [3:0] SELECT_NONE = 4'd15;

  reg        lane_block;
  reg  [4:0] lane;
  reg [29:0] lane_hit;
  reg        lane_slot_register;
  reg        lane_unit_register;
  reg        window_block;
  reg        momentum_block;
  reg        readout_block;
  reg  [3:0] select;
  reg        write_strobe;
  reg        relock_bit;
  reg  [1:0] read_slot_value;

  wire [4:0] address_lane = core_address[8:4] + 5'd16;

  always @(posedge clock) begin
    lane_block <= core_address >= 24'h010100 && core_address < 24'h010100 + 24'd480;
    lane <= address_lane;
    lane_hit <= 30'd1 << address_lane;
    lane_slot_register <= core_address[3:0] == 4'd0;
    lane_unit_register <= core_address[3:0] != 4'd0 && (core_address[3:0] <= 4'd5 || core_address[3:0] == 4'd7);
    window_block <= core_address >= 24'h011000 && core_address < 24'h011080;
    momentum_block <= core_address >= 24'h020000 && core_address < 24'h030000;
    readout_block <= core_address >= 24'h012000 && core_address < 24'h016000;
    write_strobe <= core_write;
    relock_bit <= core_write_data[8];
    read_slot_value <= core_write_data[1:0];
    case (core_address)
      ADDRESS_CORE_CONTROL: select <= SELECT_CORE_CONTROL;
      ADDRESS_CORE_STATUS: select <= SELECT_CORE_STATUS;
      ADDRESS_ORBIT_LENGTH: select <= SELECT_ORBIT_LENGTH;
      ADDRESS_OUTPUT_DELAY: select <= SELECT_OUTPUT_DELAY;
      ADDRESS_NEIGHBOR_READ_DELAY: select <= SELECT_NEIGHBOR_READ_DELAY;
      ADDRESS_LANE_MASK: select <= SELECT_LANE_MASK;
      ADDRESS_LANE_LOCKED: select <= SELECT_LANE_LOCKED;
      ADDRESS_LANE_ACTIVE: select <= SELECT_LANE_ACTIVE;
      ADDRESS_CROSSING_COUNTER: select <= SELECT_CROSSING_COUNTER;
      ADDRESS_ACCEPT_COUNT: select <= SELECT_ACCEPT_COUNT;
      ADDRESS_EYE_DWELL: select <= SELECT_EYE_DWELL;
      ADDRESS_SEARCH_CONTROL: select <= SELECT_SEARCH_CONTROL;
      ADDRESS_LANE_ERROR_LIMIT: select <= SELECT_LANE_ERROR_LIMIT;
      ADDRESS_COMMAND_ERRORS: select <= SELECT_COMMAND_ERRORS;
      default: select <= SELECT_NONE;
    endcase
  end

  // ACCESS SEQUENCE
  reg [2:0] state;
  reg [5:0] wait_count;
  reg       window_high;
  integer   slot_lane;

  always @(posedge clock) begin
    core_done <= 1'b0;
    resync_request <= 1'b0;
    counter_clear <= 1'b0;
    relock <= 30'd0;
    window_write <= 1'b0;
    momentum_write <= 1'b0;
    momentum_read <= 1'b0;
    readout_request <= 1'b0;
    wait_count <= wait_count + 6'd1;

    case (state)
      IDLE:
        if (core_request)
          state <= ACCESS;

      ACCESS: begin
        state <= IDLE;
        core_done <= 1'b1;
        core_error <= 1'b0;
        core_read_data <= 32'd0;
        wait_count <= 6'd0;

        if (lane_block) begin
          if (lane_slot_register) begin
            if (write_strobe) begin
              for (slot_lane = 0; slot_lane < 30; slot_lane = slot_lane + 1)
                if (lane_hit[slot_lane])
                  read_slot[2 * slot_lane +: 2] <= read_slot_value;
              relock <= lane_hit & {30{relock_bit}};
            end else begin
              core_read_data <= {30'd0, read_slot[2 * lane +: 2]};
            end
          end else if (lane_unit_register && !write_strobe) begin
            core_done <= 1'b0;
            lane_select <= lane;
            lane_register <= core_address[2:0];
            state <= LANE_READ;
          end else begin
            core_error <= 1'b1;
          end

        end else if (window_block) begin
          window_high <= core_address[0];
          if (!write_strobe) begin
            core_done <= 1'b0;
            state <= WINDOW_READ;
          end else if (run) begin
            core_error <= 1'b1;
          end else if (!core_address[0]) begin
            window_low <= core_write_data;
          end else begin
            window_shadow[core_address[6:1]] <= {core_write_data[13:0], window_low};
            window_write <= 1'b1;
            window_seed <= core_address[6:1];
            window_entry <= {core_write_data[13:0], window_low};
          end

        // Momentum reads share an engine port with the search, so they are
        // refused while running in the same way as writes.
        end else if (momentum_block) begin
          if (run) begin
            core_error <= 1'b1;
          end else begin
            momentum_slice <= core_address[15:13];
            momentum_address <= core_address[12:0];
            if (write_strobe) begin
              momentum_data <= core_write_data[8:0];
              momentum_write <= 1'b1;
            end else begin
              core_done <= 1'b0;
              momentum_read <= 1'b1;
              state <= MOMENTUM_READ;
            end
          end

        end else if (readout_block) begin
          core_done <= 1'b0;
          readout_request <= 1'b1;
          state <= READOUT_WAIT;

        end else begin
          case (select)
            SELECT_CORE_CONTROL:
              if (write_strobe) begin
                run <= core_write_data[0];
                resync_request <= core_write_data[1];
                counter_clear <= core_write_data[2];
              end else begin
                core_read_data <= {31'd0, run};
              end
            SELECT_ORBIT_LENGTH:
              if (write_strobe)
                orbit_length <= core_write_data[11:0];
              else
                core_read_data <= {20'd0, orbit_length};
            SELECT_OUTPUT_DELAY:
              if (write_strobe)
                output_delay <= core_write_data[3:0];
              else
                core_read_data <= {28'd0, output_delay};
            SELECT_NEIGHBOR_READ_DELAY:
              if (write_strobe)
                neighbor_read_delay <= core_write_data[2:0];
              else
                core_read_data <= {29'd0, neighbor_read_delay};
            SELECT_LANE_MASK:
              if (write_strobe)
                lane_mask <= core_write_data[29:0];
              else
                core_read_data <= {2'd0, lane_mask};
            SELECT_EYE_DWELL:
              if (write_strobe)
                eye_dwell <= core_write_data[15:0];
              else
                core_read_data <= {16'd0, eye_dwell};
            SELECT_LANE_ERROR_LIMIT:
              if (write_strobe)
                lane_error_limit <= core_write_data[11:0];
              else
                core_read_data <= {20'd0, lane_error_limit};
            // The search takes CHARGE_WINDOWS with RUN at every crossing start, so a
            // write while running is refused to keep each run on one set of windows.
            SELECT_SEARCH_CONTROL:
              if (!write_strobe)
                core_read_data <= {31'd0, charge_windows};
              else if (run)
                core_error <= 1'b1;
              else
                charge_windows <= core_write_data[0];
            SELECT_CORE_STATUS:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= {27'd0, command_lane_limit, resync_active, counter_set, grid_good, running};
            SELECT_LANE_LOCKED:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= {2'd0, lane_locked};
            SELECT_LANE_ACTIVE:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= {2'd0, lane_active};
            SELECT_CROSSING_COUNTER:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= crossing_counter;
            SELECT_ACCEPT_COUNT:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= accept_count;
            SELECT_COMMAND_ERRORS:
              if (write_strobe)
                core_error <= 1'b1;
              else
                core_read_data <= command_errors;
            default:
              core_error <= 1'b1;
          endcase
        end
      end

      LANE_READ: begin
        if (wait_count == LANE_READ_LATENCY) begin
          core_read_data <= lane_read_data;
          state <= FINISH;
        end
      end

      WINDOW_READ:
        state <= FINISH;

      READOUT_WAIT:
        if (readout_done) begin
          core_error <= readout_error;
          core_read_data <= readout_read_data;
          state <= FINISH;
        end

      MOMENTUM_READ: begin
        if (momentum_read_valid) begin
          core_read_data <= {23'd0, momentum_read_data};
          state <= FINISH;
        end else if (wait_count == MOMENTUM_READ_LIMIT - 1) begin
          core_error <= 1'b1;
          state <= FINISH;
        end
      end

      default: begin
        core_done <= 1'b1;
        state <= IDLE;
      end
    endcase

    if (state == WINDOW_READ)
      core_read_data <= window_high ? {18'd0, window_shadow_read[45:32]} : window_shadow_read[31:0];

    if (reset) begin
      state <= IDLE;
      core_done <= 1'b0;
      core_error <= 1'b0;
      core_read_data <= 32'd0;
      resync_request <= 1'b0;
      counter_clear <= 1'b0;
      relock <= 30'd0;
      window_write <= 1'b0;
      momentum_write <= 1'b0;
      momentum_read <= 1'b0;
      readout_request <= 1'b0;
      lane_select <= 5'd0;
      lane_register <= 3'd0;
    end
  end

endmodule
