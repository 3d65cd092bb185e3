// One Ethernet port: MAC, packet layer and register protocol on one host port of the register bus.
`default_nettype none

module ethernet_port #(
  parameter         PORT = 1'b0,               // 0 port A, 1 port B
  parameter [4:0]   PHY_ADDRESS = 5'd1,
  parameter integer MDIO_STARTUP_CYCLES = 2500000
) (
  // RGMII AND MANAGEMENT PINS
  input  wire        rgmii_rx_clock,
  input  wire [3:0]  rgmii_rx_data,
  input  wire        rgmii_rx_control,
  output wire        rgmii_tx_clock,
  output wire [3:0]  rgmii_tx_data,
  output wire        rgmii_tx_control,
  output wire        mdc,
  output wire        mdio_out,
  output wire        mdio_enable,
  input  wire        mdio_in,

  // CLOCKS AND RESETS
  input  wire        rx_reset,
  input  wire        system_clock,
  input  wire        system_clock_shifted,
  input  wire        system_reset,
  input  wire        power_up_reset,
  input  wire        management_reset,

  // ADDRESS SETTINGS
  input  wire [4:0]  geographic_address,      // synchronized to the system clock
  input  wire        address_override,
  input  wire [47:0] override_mac,
  input  wire [31:0] override_ip,

  // REGISTER BUS HOST PORT
  output wire        host_claim,
  input  wire        host_granted,
  output wire        host_request,
  output wire        host_write,
  output wire [23:0] host_address,
  output wire [31:0] host_write_data,
  input  wire        host_done,
  input  wire        host_error,
  input  wire [31:0] host_read_data,

  // READOUT STREAM
  input  wire [7:0]  readout_data,
  input  wire        readout_valid,
  input  wire        readout_last,
  output wire        readout_ready,
  input  wire [47:0] readout_mac,
  input  wire [31:0] readout_ip,
  input  wire [15:0] readout_port,
  input  wire [15:0] readout_length,

  // COUNTS AND STATUS
  output wire [31:0] frames_received,
  output wire [31:0] frames_dropped,
  output wire [31:0] bursts_unframed,
  output wire [31:0] packets_ignored,
  output wire [31:0] frames_sent,
  output wire        phy_configured,

  // MDIO_ACCESS
  input  wire        mdio_start,
  input  wire [26:0] mdio_command,
  output wire        mdio_busy,
  output wire [15:0] mdio_read_data,

  // RECEIVE DELAY
  input  wire        receive_delay_start,
  input  wire [7:0]  receive_delay_target,
  output wire [7:0]  receive_delay,
  output wire        receive_delay_busy
);

  // PORT ADDRESSES
  // The addresses are registered, so a write of the override registers takes effect one cycle later and
  // the address comparisons start from flip-flops.
  reg [47:0] local_mac;
  reg [31:0] local_ip;

  always @(posedge system_clock) begin
    local_mac <= address_override ? override_mac : {32'h024C_314D, 3'd0, geographic_address, 7'd0, PORT};
    local_ip <= address_override ? override_ip : {8'd10, 8'd76, 3'd0, geographic_address, 6'd0, PORT ? 2'd2 : 2'd1};
  end

  // MAC
  wire [7:0]  receive_data;
  wire        receive_valid;
  wire        receive_last;
  wire        receive_ready;
  wire [7:0]  transmit_data;
  wire        transmit_valid;
  wire        transmit_last;
  wire        transmit_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] mdio_status;         // bits 16-30 read zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign mdio_busy = mdio_status[31];
  assign mdio_read_data = mdio_status[15:0];

  ethernet_mac #(
    .PHY_ADDRESS         (PHY_ADDRESS),
    .MDIO_STARTUP_CYCLES (MDIO_STARTUP_CYCLES)
  ) mac (
    .rgmii_rx_clock         (rgmii_rx_clock),
    .rgmii_rx_data          (rgmii_rx_data),
    .rgmii_rx_control       (rgmii_rx_control),
    .rgmii_tx_clock         (rgmii_tx_clock),
    .rgmii_tx_data          (rgmii_tx_data),
    .rgmii_tx_control       (rgmii_tx_control),
    .mdc                    (mdc),
    .mdio_out               (mdio_out),
    .mdio_enable            (mdio_enable),
    .mdio_in                (mdio_in),
    .rx_reset               (rx_reset),
    .system_clock           (system_clock),
    .system_clock_shifted   (system_clock_shifted),
    .system_reset           (system_reset),
    .power_up_reset         (power_up_reset),
    .management_reset       (management_reset),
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
    .mdio_access_write      (mdio_start),
    .mdio_access_write_data (mdio_command),
    .mdio_access_read_data  (mdio_status),
    .delay_start            (receive_delay_start),
    .delay_target           (receive_delay_target),
    .delay                  (receive_delay),
    .delay_busy             (receive_delay_busy)
  );

  // TRANSMIT SLICE
  // The packet transmitter shifts its whole header on the MAC's ready, so that ready comes from a
  // register here.
  wire [7:0]  outgoing_data;
  wire        outgoing_valid;
  wire        outgoing_last;
  wire        outgoing_ready;

  packet_slice transmit_slice (
    .clock     (system_clock),
    .reset     (system_reset),
    .in_data   ({outgoing_last, outgoing_data}),
    .in_valid  (outgoing_valid),
    .in_ready  (outgoing_ready),
    .out_data  ({transmit_last, transmit_data}),
    .out_valid (transmit_valid),
    .out_ready (transmit_ready)
  );

  // PACKET LAYER
  wire [7:0]  request_data;
  wire        request_valid;
  wire        request_last;
  wire        request_ready;
  wire [47:0] request_mac;
  wire [31:0] request_ip;
  wire [15:0] request_port;
  wire [15:0] request_length;
  wire [7:0]  reply_data;
  wire        reply_valid;
  wire        reply_last;
  wire        reply_ready;
  wire [47:0] reply_mac;
  wire [31:0] reply_ip;
  wire [15:0] reply_port;
  wire [15:0] reply_length;

  packet_layer packets (
    .clock           (system_clock),
    .reset           (system_reset),
    .local_mac       (local_mac),
    .local_ip        (local_ip),
    .receive_data    (receive_data),
    .receive_valid   (receive_valid),
    .receive_last    (receive_last),
    .receive_ready   (receive_ready),
    .transmit_data   (outgoing_data),
    .transmit_valid  (outgoing_valid),
    .transmit_last   (outgoing_last),
    .transmit_ready  (outgoing_ready),
    .request_data    (request_data),
    .request_valid   (request_valid),
    .request_last    (request_last),
    .request_ready   (request_ready),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .request_length  (request_length),
    .reply_data      (reply_data),
    .reply_valid     (reply_valid),
    .reply_last      (reply_last),
    .reply_ready     (reply_ready),
    .reply_mac       (reply_mac),
    .reply_ip        (reply_ip),
    .reply_port      (reply_port),
    .reply_length    (reply_length),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_ready   (readout_ready),
    .readout_mac     (readout_mac),
    .readout_ip      (readout_ip),
    .readout_port    (readout_port),
    .readout_length  (readout_length),
    .packets_ignored (packets_ignored)
  );

  // REGISTER PROTOCOL
  register_protocol protocol (
    .clock           (system_clock),
    .system_reset    (system_reset),
    .power_up_reset  (power_up_reset),
    .request_data    (request_data),
    .request_valid   (request_valid),
    .request_last    (request_last),
    .request_ready   (request_ready),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .request_length  (request_length),
    .reply_data      (reply_data),
    .reply_valid     (reply_valid),
    .reply_last      (reply_last),
    .reply_ready     (reply_ready),
    .reply_mac       (reply_mac),
    .reply_ip        (reply_ip),
    .reply_port      (reply_port),
    .reply_length    (reply_length),
    .host_claim      (host_claim),
    .host_granted    (host_granted),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_read_data  (host_read_data)
  );

endmodule

`default_nettype wire
