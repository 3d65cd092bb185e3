// Register bus of the system clock domain with two host ports and the system block.

module register_bus #(
  parameter [31:0] FIRMWARE_VERSION = 32'h0001_0000
) (
  input  wire        clock,
  input  wire        reset,
  input  wire        power_up_reset,

  // HOST PORT A
  input  wire        host_a_claim,
  output wire        host_a_granted,
  input  wire        host_a_request,
  input  wire        host_a_write,
  input  wire [23:0] host_a_address,
  input  wire [31:0] host_a_write_data,
  output reg         host_a_done,
  output reg         host_a_error,
  output reg  [31:0] host_a_read_data,

  // HOST PORT B
  input  wire        host_b_claim,
  output wire        host_b_granted,
  input  wire        host_b_request,
  input  wire        host_b_write,
  input  wire [23:0] host_b_address,
  input  wire [31:0] host_b_write_data,
  output reg         host_b_done,
  output reg         host_b_error,
  output reg  [31:0] host_b_read_data,

  // SYSTEM BLOCK
  input  wire [4:0]  geographic_address,
  input  wire [6:0]  clock_status,
  input  wire [31:0] crossing_clock_frequency,
  output reg         clock_guard_off,
  output reg  [3:0]  soft_reset,
  output reg         clock_scan,
  output reg         grid_rearm,
  output reg         restart_dividers,
  output reg         phase_start,
  output reg  [7:0]  phase_steps,
  input  wire [7:0]  phase_offset,
  input  wire        phase_busy,

  // READOUT SETTINGS
  output reg  [1:0]  readout_control,
  output reg  [31:0] readout_destination,
  output reg  [15:0] readout_port,
  output reg  [47:0] readout_mac,
  input  wire [31:0] readout_datagrams,

  // ETHERNET PORT A
  output wire        port_a_override,
  output wire [47:0] port_a_mac,
  output wire [31:0] port_a_ip,
  input  wire [1:0]  port_a_status,
  input  wire [31:0] port_a_frames_received,
  input  wire [31:0] port_a_frames_dropped,
  input  wire [31:0] port_a_bursts_unframed,
  input  wire [31:0] port_a_packets_ignored,
  input  wire [31:0] port_a_frames_sent,
  output reg         port_a_mdio_start,
  output reg  [26:0] port_a_mdio_command,
  input  wire        port_a_mdio_busy,
  input  wire [15:0] port_a_mdio_read_data,
  output reg         port_a_delay_start,
  output reg  [7:0]  port_a_delay_target,
  input  wire [7:0]  port_a_delay,
  input  wire        port_a_delay_busy,

  // ETHERNET PORT B
  output wire        port_b_override,
  output wire [47:0] port_b_mac,
  output wire [31:0] port_b_ip,
  input  wire [1:0]  port_b_status,
  input  wire [31:0] port_b_frames_received,
  input  wire [31:0] port_b_frames_dropped,
  input  wire [31:0] port_b_bursts_unframed,
  input  wire [31:0] port_b_packets_ignored,
  input  wire [31:0] port_b_frames_sent,
  output reg         port_b_mdio_start,
  output reg  [26:0] port_b_mdio_command,
  input  wire        port_b_mdio_busy,
  input  wire [15:0] port_b_mdio_read_data,
  output reg         port_b_delay_start,
  output reg  [7:0]  port_b_delay_target,
  input  wire [7:0]  port_b_delay,
  input  wire        port_b_delay_busy,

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
  localparam [23:0] ADDRESS_CLOCK_CONTROL = 24'h000006;
  localparam [23:0] ADDRESS_REFERENCE_PHASE = 24'h000007;
  localparam [23:0] ADDRESS_SCRATCH = 24'h000008;
  localparam [23:0] ADDRESS_CLOCK_GUARD = 24'h00000B;
  localparam [23:0] ADDRESS_READOUT_CONTROL = 24'h000010;
  localparam [23:0] ADDRESS_READOUT_DESTINATION = 24'h000011;
  localparam [23:0] ADDRESS_READOUT_PORT = 24'h000012;
  localparam [23:0] ADDRESS_READOUT_MAC_HIGH = 24'h000013;
  localparam [23:0] ADDRESS_READOUT_MAC_LOW = 24'h000014;
  localparam [23:0] ADDRESS_READOUT_DATAGRAMS = 24'h000015;
  localparam [23:0] ADDRESS_CORE_BLOCK = 24'h010000;

  // Offsets of the port registers at 0x000020 + 0x10 p.
  localparam [3:0] PORT_CONTROL = 4'd0;
  localparam [3:0] PORT_MAC_HIGH = 4'd1;
  localparam [3:0] PORT_MAC_LOW = 4'd2;
  localparam [3:0] PORT_IP = 4'd3;
  localparam [3:0] PORT_STATUS = 4'd4;
  localparam [3:0] FRAMES_RECEIVED = 4'd5;
  localparam [3:0] FRAMES_DROPPED = 4'd6;
  localparam [3:0] PACKETS_IGNORED = 4'd7;
  localparam [3:0] FRAMES_SENT = 4'd8;
  localparam [3:0] MDIO_ACCESS = 4'd9;
  localparam [3:0] RECEIVE_DELAY = 4'd10;
  localparam [3:0] BURSTS_UNFRAMED = 4'd11;

  // Register that a local write changes, decoded in LOCAL and applied in ANSWER.
  localparam [4:0] TARGET_NONE = 5'd0;
  localparam [4:0] TARGET_SCRATCH = 5'd1;
  localparam [4:0] TARGET_SOFT_RESET = 5'd2;
  localparam [4:0] TARGET_READOUT_CONTROL = 5'd3;
  localparam [4:0] TARGET_READOUT_DESTINATION = 5'd4;
  localparam [4:0] TARGET_READOUT_PORT = 5'd5;
  localparam [4:0] TARGET_READOUT_MAC_HIGH = 5'd6;
  localparam [4:0] TARGET_READOUT_MAC_LOW = 5'd7;
  localparam [4:0] TARGET_PORT_CONTROL = 5'd8;
  localparam [4:0] TARGET_PORT_MAC_HIGH = 5'd9;
  localparam [4:0] TARGET_PORT_MAC_LOW = 5'd10;
  localparam [4:0] TARGET_PORT_IP = 5'd11;
  localparam [4:0] TARGET_MDIO_ACCESS = 5'd12;
  localparam [4:0] TARGET_CLOCK_CONTROL = 5'd13;
  localparam [4:0] TARGET_REFERENCE_PHASE = 5'd14;
  localparam [4:0] TARGET_RECEIVE_DELAY = 5'd15;
  localparam [4:0] TARGET_CLOCK_GUARD = 5'd16;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LOCAL = 3'd1;
  localparam [2:0] ANSWER = 3'd2;
  localparam [2:0] BRIDGE = 3'd3;
  localparam [2:0] HOLD = 3'd4;

  reg [2:0]  state;
  reg        owner_valid;          // a port holds the grant
  reg        owner;                // 0 port A, 1 port B
  reg        last_owner;
  reg [1:0]  seen_low;             // request dropped since its last done
  reg        write;
  reg [23:0] address;
  reg [31:0] write_data;
  reg [31:0] scratch;
  reg        local_refused;        // decode result, registered for timing
  reg [4:0]  target;
  reg [3:0]  soft_reset_pending;
  reg [5:0]  hold_count;

  // Kept through a system reset and cleared at power-up only.
  reg        port_override [0:1];
  reg [47:0] port_mac [0:1];
  reg [31:0] port_ip [0:1];

  assign port_a_override = port_override[0];
  assign port_b_override = port_override[1];
  assign port_a_mac = port_mac[0];
  assign port_b_mac = port_mac[1];
  assign port_a_ip = port_ip[0];
  assign port_b_ip = port_ip[1];

  // GRANT
  wire owner_claim = owner ? host_b_claim : host_a_claim;
  wire pick_b = host_b_claim && (!host_a_claim || last_owner == 1'b0);
  wire owner_ready = owner ? host_b_request && seen_low[1] : host_a_request && seen_low[0];

  assign host_a_granted = owner_valid && !owner;
  assign host_b_granted = owner_valid && owner;

  // BUSY FLAGS
  // The busy flags come from the ports and the clocking, far from the bus, so they pass two registers
  // before the decode. With one, the placer set that register beside port A's MDIO master at the right
  // edge and the decode behind it missed the system clock. A start pulse leaves the bus three cycles
  // before the next request of either port is decoded at the earliest, and the flag rises in the
  // module one cycle after the pulse, so the second register holds it by that decode.
  reg mdio_busy_near [0:1];
  reg delay_busy_near [0:1];
  reg phase_busy_near;
  reg mdio_busy_held [0:1];
  reg delay_busy_held [0:1];
  reg phase_busy_held;

  always @(posedge clock) begin
    mdio_busy_near[0] <= port_a_mdio_busy;
    mdio_busy_near[1] <= port_b_mdio_busy;
    delay_busy_near[0] <= port_a_delay_busy;
    delay_busy_near[1] <= port_b_delay_busy;
    phase_busy_near <= phase_busy;
    mdio_busy_held[0] <= mdio_busy_near[0];
    mdio_busy_held[1] <= mdio_busy_near[1];
    delay_busy_held[0] <= delay_busy_near[0];
    delay_busy_held[1] <= delay_busy_near[1];
    phase_busy_held <= phase_busy_near;
  end

  // SYSTEM BLOCK DECODE
  // The upper address bits are compared as the request is taken, so the read multiplexers of LOCAL
  // start from registers and a five-bit index. Compared in LOCAL, the compare and both multiplexers
  // missed the system clock on two of four seeds, with the read data sources spread across the die.
  reg        system_block;
  reg        port_range;

  wire [23:0] request_address = owner ? host_b_address : host_a_address;

  wire [23:0] system_address = {19'd0, address[4:0]};
  wire       port_select = address[4];
  wire [3:0] port_register = address[3:0];

  // The port and system groups are decoded side by side and registered apart, so that the read
  // multiplexer is split over LOCAL and ANSWER.
  reg        local_error;
  reg [4:0]  write_target;
  reg [31:0] port_read_data;
  reg [31:0] system_read_data;
  reg [31:0] port_read_held;
  reg [31:0] system_read_held;
  reg        port_range_held;

  always @* begin
    local_error = 1'b0;
    write_target = TARGET_NONE;
    port_read_data = 32'd0;
    system_read_data = 32'd0;
    if (port_range) begin
      case (port_register)
        PORT_CONTROL: begin
          port_read_data = {31'd0, port_override[port_select]};
          write_target = TARGET_PORT_CONTROL;
        end
        PORT_MAC_HIGH: begin
          port_read_data = {16'd0, port_mac[port_select][47:32]};
          write_target = TARGET_PORT_MAC_HIGH;
        end
        PORT_MAC_LOW: begin
          port_read_data = port_mac[port_select][31:0];
          write_target = TARGET_PORT_MAC_LOW;
        end
        PORT_IP: begin
          port_read_data = port_ip[port_select];
          write_target = TARGET_PORT_IP;
        end
        PORT_STATUS: begin
          port_read_data = {30'd0, port_select ? port_b_status : port_a_status};
          local_error = write;
        end
        FRAMES_RECEIVED: begin
          port_read_data = port_select ? port_b_frames_received : port_a_frames_received;
          local_error = write;
        end
        FRAMES_DROPPED: begin
          port_read_data = port_select ? port_b_frames_dropped : port_a_frames_dropped;
          local_error = write;
        end
        PACKETS_IGNORED: begin
          port_read_data = port_select ? port_b_packets_ignored : port_a_packets_ignored;
          local_error = write;
        end
        FRAMES_SENT: begin
          port_read_data = port_select ? port_b_frames_sent : port_a_frames_sent;
          local_error = write;
        end
        MDIO_ACCESS: begin
          port_read_data = port_select ? {mdio_busy_held[1], 15'd0, port_b_mdio_read_data}
                                        : {mdio_busy_held[0], 15'd0, port_a_mdio_read_data};
          local_error = write && mdio_busy_held[port_select];
          write_target = TARGET_MDIO_ACCESS;
        end
        RECEIVE_DELAY: begin
          port_read_data = port_select ? {delay_busy_held[1], 23'd0, port_b_delay}
                                        : {delay_busy_held[0], 23'd0, port_a_delay};
          local_error = write && delay_busy_held[port_select];
          write_target = TARGET_RECEIVE_DELAY;
        end
        default: begin
          port_read_data = port_select ? port_b_bursts_unframed : port_a_bursts_unframed;
          local_error = write;
        end
      endcase
    end else if (!system_block) begin
      local_error = 1'b1;
    end else begin
      case (system_address)
        ADDRESS_BOARD_ID: begin
          system_read_data = BOARD_ID;
          local_error = write;
        end
        ADDRESS_FIRMWARE_VERSION: begin
          system_read_data = FIRMWARE_VERSION;
          local_error = write;
        end
        ADDRESS_GEOGRAPHIC_ADDRESS: begin
          system_read_data = {27'd0, geographic_address};
          local_error = write;
        end
        ADDRESS_SOFT_RESET:
          write_target = TARGET_SOFT_RESET;
        ADDRESS_CLOCK_STATUS: begin
          system_read_data = {25'd0, clock_status};
          local_error = write;
        end
        ADDRESS_CROSSING_CLOCK_FREQUENCY: begin
          system_read_data = crossing_clock_frequency;
          local_error = write;
        end
        ADDRESS_CLOCK_CONTROL: begin
          system_read_data = {31'd0, clock_scan};
          write_target = TARGET_CLOCK_CONTROL;
        end
        ADDRESS_REFERENCE_PHASE: begin
          system_read_data = {phase_busy_held, 23'd0, phase_offset};
          local_error = write && phase_busy_held;
          write_target = TARGET_REFERENCE_PHASE;
        end
        ADDRESS_SCRATCH: begin
          system_read_data = scratch;
          write_target = TARGET_SCRATCH;
        end
        ADDRESS_CLOCK_GUARD: begin
          system_read_data = {30'd0, clock_status[6], clock_guard_off};
          write_target = TARGET_CLOCK_GUARD;
        end
        ADDRESS_READOUT_CONTROL: begin
          system_read_data = {30'd0, readout_control};
          write_target = TARGET_READOUT_CONTROL;
        end
        ADDRESS_READOUT_DESTINATION: begin
          system_read_data = readout_destination;
          write_target = TARGET_READOUT_DESTINATION;
        end
        ADDRESS_READOUT_PORT: begin
          system_read_data = {16'd0, readout_port};
          write_target = TARGET_READOUT_PORT;
        end
        ADDRESS_READOUT_MAC_HIGH: begin
          system_read_data = {16'd0, readout_mac[47:32]};
          write_target = TARGET_READOUT_MAC_HIGH;
        end
        ADDRESS_READOUT_MAC_LOW: begin
          system_read_data = readout_mac[31:0];
          write_target = TARGET_READOUT_MAC_LOW;
        end
        ADDRESS_READOUT_DATAGRAMS: begin
          system_read_data = readout_datagrams;
          local_error = write;
        end
        default:
          local_error = 1'b1;
      endcase
    end
  end

  wire [4:0] write_now = state == ANSWER ? target : TARGET_NONE;

  // REQUEST SEQUENCE
  always @(posedge clock) begin
    host_a_done <= 1'b0;
    host_b_done <= 1'b0;
    soft_reset <= 4'd0;
    port_a_mdio_start <= 1'b0;
    port_b_mdio_start <= 1'b0;
    port_a_delay_start <= 1'b0;
    port_b_delay_start <= 1'b0;
    grid_rearm <= 1'b0;
    restart_dividers <= 1'b0;
    phase_start <= 1'b0;

    if (!host_a_request)
      seen_low[0] <= 1'b1;
    if (!host_b_request)
      seen_low[1] <= 1'b1;

    case (state)
      // The grant passes only between words. SOFT_RESET bits written under a grant wait until the port
      // lowers its claim, which the register protocol does after its cache update, so the reply of the
      // write is cached before the reset reaches it.
      IDLE: begin
        if (owner_valid && !owner_claim) begin
          owner_valid <= 1'b0;
          soft_reset <= soft_reset_pending;
          soft_reset_pending <= 4'd0;
          hold_count <= 6'd0;
          if (soft_reset_pending[0])
            state <= HOLD;
        end else if (!owner_valid) begin
          if (host_a_claim || host_b_claim) begin
            owner_valid <= 1'b1;
            owner <= pick_b;
            last_owner <= pick_b;
          end
        end else if (owner_ready) begin
          write <= owner ? host_b_write : host_a_write;
          address <= request_address;
          system_block <= request_address[23:5] == 19'd0;
          port_range <= request_address[23:5] == 19'd1 && request_address[3:0] <= BURSTS_UNFRAMED;
          write_data <= owner ? host_b_write_data : host_a_write_data;
          if (owner)
            seen_low[1] <= 1'b0;
          else
            seen_low[0] <= 1'b0;
          state <= request_address >= ADDRESS_CORE_BLOCK ? BRIDGE : LOCAL;
        end
      end

      LOCAL: begin
        local_refused <= local_error;
        target <= write && !local_error ? write_target : TARGET_NONE;
        port_read_held <= port_read_data;
        system_read_held <= system_read_data;
        port_range_held <= port_range;
        state <= ANSWER;
      end

      ANSWER: begin
        if (target == TARGET_SCRATCH)
          scratch <= write_data;
        if (target == TARGET_SOFT_RESET)
          soft_reset_pending <= soft_reset_pending | write_data[3:0];
        if (target == TARGET_CLOCK_CONTROL) begin
          clock_scan <= write_data[0];
          grid_rearm <= write_data[1];
          restart_dividers <= write_data[2];
        end
        if (target == TARGET_REFERENCE_PHASE) begin
          phase_start <= 1'b1;
          phase_steps <= write_data[7:0];
        end
        if (target == TARGET_RECEIVE_DELAY) begin
          if (port_select) begin
            port_b_delay_start <= 1'b1;
            port_b_delay_target <= write_data[7:0];
          end else begin
            port_a_delay_start <= 1'b1;
            port_a_delay_target <= write_data[7:0];
          end
        end
        if (target == TARGET_MDIO_ACCESS) begin
          if (port_select) begin
            port_b_mdio_start <= 1'b1;
            port_b_mdio_command <= write_data[26:0];
          end else begin
            port_a_mdio_start <= 1'b1;
            port_a_mdio_command <= write_data[26:0];
          end
        end
        host_a_error <= local_refused;
        host_b_error <= local_refused;
        host_a_read_data <= write ? 32'd0 : port_range_held ? port_read_held : system_read_held;
        host_b_read_data <= write ? 32'd0 : port_range_held ? port_read_held : system_read_held;
        host_a_done <= !owner;
        host_b_done <= owner;
        state <= IDLE;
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
          host_a_done <= !owner;
          host_b_done <= owner;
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
      owner_valid <= 1'b0;
      owner <= 1'b0;
      last_owner <= 1'b1;
      seen_low <= 2'b11;
      bridge_request <= 1'b0;
      host_a_done <= 1'b0;
      host_b_done <= 1'b0;
      host_a_error <= 1'b0;
      host_b_error <= 1'b0;
      host_a_read_data <= 32'd0;
      host_b_read_data <= 32'd0;
      soft_reset <= 4'd0;
      soft_reset_pending <= 4'd0;
      scratch <= 32'd0;
      port_a_mdio_start <= 1'b0;
      port_b_mdio_start <= 1'b0;
      port_a_mdio_command <= 27'd0;
      port_b_mdio_command <= 27'd0;
      port_a_delay_start <= 1'b0;
      port_b_delay_start <= 1'b0;
      port_a_delay_target <= 8'd0;
      port_b_delay_target <= 8'd0;
      clock_scan <= 1'b0;
      grid_rearm <= 1'b0;
      restart_dividers <= 1'b0;
      phase_start <= 1'b0;
      phase_steps <= 8'd0;
    end
  end

  // CLOCK GUARD
  // The guard's enable has a configuration value and no reset at all, so a reset never arms a guard
  // that the host turned off.
  initial clock_guard_off = 1'b0;

  always @(posedge clock)
    if (write_now == TARGET_CLOCK_GUARD)
      clock_guard_off <= write_data[0];

  // PORT AND READOUT SETTINGS
  always @(posedge clock) begin : settings
    integer p;
    if (power_up_reset) begin
      readout_control <= 2'd0;
      readout_destination <= 32'd0;
      readout_port <= 16'd0;
      readout_mac <= 48'd0;
      for (p = 0; p < 2; p = p + 1) begin
        port_override[p] <= 1'b0;
        port_mac[p] <= 48'd0;
        port_ip[p] <= 32'd0;
      end
    end else begin
      case (write_now)
        TARGET_READOUT_CONTROL: readout_control <= write_data[1:0];
        TARGET_READOUT_DESTINATION: readout_destination <= write_data;
        TARGET_READOUT_PORT: readout_port <= write_data[15:0];
        TARGET_READOUT_MAC_HIGH: readout_mac[47:32] <= write_data[15:0];
        TARGET_READOUT_MAC_LOW: readout_mac[31:0] <= write_data;
        TARGET_PORT_CONTROL: port_override[port_select] <= write_data[0];
        TARGET_PORT_MAC_HIGH: port_mac[port_select][47:32] <= write_data[15:0];
        TARGET_PORT_MAC_LOW: port_mac[port_select][31:0] <= write_data;
        TARGET_PORT_IP: port_ip[port_select] <= write_data;
        default: ;
      endcase
    end
  end

endmodule
