// Register bus of the system clock domain with two host ports and the system block.

module register_bus #(
  parameter [31:0] FIRMWARE_VERSION = 32'h0001_0000
) (
  input  wire        clock,
  input  wire        reset,

  // HOST PORT A
  input  wire        host_a_request,
  input  wire        host_a_write,
  input  wire [23:0] host_a_address,
  input  wire [31:0] host_a_write_data,
  output reg         host_a_done,
  output reg         host_a_error,
  output reg  [31:0] host_a_read_data,

  // HOST PORT B
  input  wire        host_b_request,
  input  wire        host_b_write,
  input  wire [23:0] host_b_address,
  input  wire [31:0] host_b_write_data,
  output reg         host_b_done,
  output reg         host_b_error,
  output reg  [31:0] host_b_read_data,

  // SYSTEM BLOCK
  input  wire [4:0]  geographic_address,
  input  wire [5:0]  clock_status,
  input  wire [31:0] crossing_clock_frequency,
  output reg  [3:0]  soft_reset,

  // CORE BRIDGE
  output reg         bridge_request,
  output reg         bridge_write,
  output reg  [23:0] bridge_address,
  output reg  [31:0] bridge_write_data,
  input  wire        bridge_done,
  input  wire        bridge_error,
  input  wire [31:0] bridge_read_data
);

  localparam [31:0] BOARD_ID = 32'h4C31_4D55;

  localparam [23:0] ADDRESS_BOARD_ID = 24'h000000;
  localparam [23:0] ADDRESS_FIRMWARE_VERSION = 24'h000001;
  localparam [23:0] ADDRESS_GEOGRAPHIC_ADDRESS = 24'h000002;
  localparam [23:0] ADDRESS_SOFT_RESET = 24'h000003;
  localparam [23:0] ADDRESS_CLOCK_STATUS = 24'h000004;
  localparam [23:0] ADDRESS_CROSSING_CLOCK_FREQUENCY = 24'h000005;
  localparam [23:0] ADDRESS_SCRATCH = 24'h000008;
  localparam [23:0] ADDRESS_CORE_BLOCK = 24'h010000;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LOCAL = 2'd1;
  localparam [1:0] BRIDGE = 2'd2;
  localparam [1:0] HOLD = 2'd3;

  reg [1:0]  state;
  reg        granted;              // 0 port A, 1 port B
  reg        last_granted;
  reg [1:0]  seen_low;             // request dropped since its last done
  reg        write;
  reg [23:0] address;
  reg [31:0] write_data;
  reg [31:0] scratch;
  reg [5:0]  hold_count;

  // ARBITRATION
  wire ready_a = host_a_request && seen_low[0];
  wire ready_b = host_b_request && seen_low[1];
  wire pick_b = ready_b && (!ready_a || last_granted == 1'b0);

  // SYSTEM BLOCK DECODE
  reg        local_error;
  reg [31:0] local_read_data;

  always @* begin
    local_error = 1'b0;
    local_read_data = 32'd0;
    case (address)
      ADDRESS_BOARD_ID: begin
        local_read_data = BOARD_ID;
        local_error = write;
      end
      ADDRESS_FIRMWARE_VERSION: begin
        local_read_data = FIRMWARE_VERSION;
        local_error = write;
      end
      ADDRESS_GEOGRAPHIC_ADDRESS: begin
        local_read_data = {27'd0, geographic_address};
        local_error = write;
      end
      ADDRESS_SOFT_RESET: ;
      ADDRESS_CLOCK_STATUS: begin
        local_read_data = {26'd0, clock_status};
        local_error = write;
      end
      ADDRESS_CROSSING_CLOCK_FREQUENCY: begin
        local_read_data = crossing_clock_frequency;
        local_error = write;
      end
      ADDRESS_SCRATCH:
        local_read_data = scratch;
      default:
        local_error = 1'b1;
    endcase
  end

  // REQUEST SEQUENCE
  always @(posedge clock) begin
    host_a_done <= 1'b0;
    host_b_done <= 1'b0;
    soft_reset <= 4'd0;

    if (!host_a_request)
      seen_low[0] <= 1'b1;
    if (!host_b_request)
      seen_low[1] <= 1'b1;

    case (state)
      IDLE: begin
        if (ready_a || ready_b) begin
          granted <= pick_b;
          last_granted <= pick_b;
          write <= pick_b ? host_b_write : host_a_write;
          address <= pick_b ? host_b_address : host_a_address;
          write_data <= pick_b ? host_b_write_data : host_a_write_data;
          if (pick_b)
            seen_low[1] <= 1'b0;
          else
            seen_low[0] <= 1'b0;
          state <= (pick_b ? host_b_address : host_a_address) >= ADDRESS_CORE_BLOCK ? BRIDGE : LOCAL;
        end
      end

      LOCAL: begin
        if (write && !local_error) begin
          if (address == ADDRESS_SCRATCH)
            scratch <= write_data;
          if (address == ADDRESS_SOFT_RESET)
            soft_reset <= write_data[3:0];
        end
        host_a_error <= local_error;
        host_b_error <= local_error;
        host_a_read_data <= write ? 32'd0 : local_read_data;
        host_b_read_data <= write ? 32'd0 : local_read_data;
        host_a_done <= !granted;
        host_b_done <= granted;
        hold_count <= 6'd0;
        state <= write && address == ADDRESS_SOFT_RESET && write_data[0] ? HOLD : IDLE;
      end

      BRIDGE: begin
        bridge_request <= 1'b1;
        bridge_write <= write;
        bridge_address <= address;
        bridge_write_data <= write_data;
        if (bridge_done) begin
          bridge_request <= 1'b0;
          host_a_error <= bridge_error;
          host_b_error <= bridge_error;
          host_a_read_data <= bridge_read_data;
          host_b_read_data <= bridge_read_data;
          host_a_done <= !granted;
          host_b_done <= granted;
          state <= IDLE;
        end
      end

      // Grant nothing while a system soft reset is on its way, so that no
      // access of the other port is cut in half by it.
      default: begin
        hold_count <= hold_count + 6'd1;
        if (&hold_count)
          state <= IDLE;
      end
    endcase

    if (reset) begin
      state <= IDLE;
      granted <= 1'b0;
      last_granted <= 1'b1;
      seen_low <= 2'b11;
      bridge_request <= 1'b0;
      host_a_done <= 1'b0;
      host_b_done <= 1'b0;
      host_a_error <= 1'b0;
      host_b_error <= 1'b0;
      host_a_read_data <= 32'd0;
      host_b_read_data <= 32'd0;
      soft_reset <= 4'd0;
      scratch <= 32'd0;
    end
  end

endmodule
