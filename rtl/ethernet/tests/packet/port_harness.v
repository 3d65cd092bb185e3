// Pin harness of one Ethernet port for place and route on the PHY A pins, with scan chains on the other ports.
`default_nettype none

module port_harness (
  input  wire       oscillator,
  input  wire       phy_a_rx_clock,
  input  wire [3:0] phy_a_rx_data,
  input  wire       phy_a_rx_control,
  output wire       phy_a_tx_clock,
  output wire [3:0] phy_a_tx_data,
  output wire       phy_a_tx_control,
  output wire       phy_a_mdc,
  inout  wire       phy_a_mdio,
  input  wire       scan_in,
  input  wire       scan_load,
  output wire       scan_out
);

  localparam integer INPUT_BITS = 274;
  localparam integer OUTPUT_BITS = 238;

  wire system_clock = oscillator;

  // INPUT CHAIN
  reg [INPUT_BITS-1:0] inputs;

  always @(posedge system_clock)
    inputs <= {inputs[INPUT_BITS-2:0], scan_in};

  // RECEIVE RESET
  reg [1:0] rx_reset_sync;

  always @(posedge phy_a_rx_clock)
    rx_reset_sync <= {rx_reset_sync[0], inputs[273]};

  // PORT
  wire        mdio_out;
  wire        mdio_enable;
  wire [OUTPUT_BITS-1:0] outputs;

  assign phy_a_mdio = mdio_enable ? mdio_out : 1'bz;

  ethernet_port #(.PORT(1'b0)) port (
    .rgmii_rx_clock       (phy_a_rx_clock),
    .rgmii_rx_data        (phy_a_rx_data),
    .rgmii_rx_control     (phy_a_rx_control),
    .rgmii_tx_clock       (phy_a_tx_clock),
    .rgmii_tx_data        (phy_a_tx_data),
    .rgmii_tx_control     (phy_a_tx_control),
    .mdc                  (phy_a_mdc),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (phy_a_mdio),
    .rx_reset             (rx_reset_sync[1]),
    .system_clock         (system_clock),
    .system_clock_shifted (system_clock),
    .system_reset         (inputs[272]),
    .power_up_reset       (inputs[271]),
    .management_reset     (inputs[271]),
    .geographic_address   (inputs[4:0]),
    .address_override     (inputs[5]),
    .override_mac         (inputs[53:6]),
    .override_ip          (inputs[85:54]),
    .host_claim           (outputs[0]),
    .host_granted         (inputs[86]),
    .host_request         (outputs[1]),
    .host_write           (outputs[2]),
    .host_address         (outputs[26:3]),
    .host_write_data      (outputs[58:27]),
    .host_done            (inputs[87]),
    .host_error           (inputs[88]),
    .host_read_data       (inputs[120:89]),
    .readout_data         (inputs[128:121]),
    .readout_valid        (inputs[129]),
    .readout_last         (inputs[130]),
    .readout_ready        (outputs[59]),
    .readout_mac          (inputs[178:131]),
    .readout_ip           (inputs[210:179]),
    .readout_port         (inputs[226:211]),
    .readout_length       (inputs[242:227]),
    .frames_received      (outputs[91:60]),
    .frames_dropped       (outputs[123:92]),
    .bursts_unframed      (outputs[237:206]),
    .packets_ignored      (outputs[155:124]),
    .frames_sent          (outputs[187:156]),
    .phy_configured       (outputs[188]),
    .mdio_start           (inputs[243]),
    .mdio_command         (inputs[270:244]),
    .mdio_busy            (outputs[189]),
    .mdio_read_data       (outputs[205:190]),
    .receive_delay_start  (1'b0),
    .receive_delay_target (8'd0),
    .receive_delay        (),
    .receive_delay_busy   ()
  );

  // OUTPUT CHAIN
  reg [OUTPUT_BITS-1:0] captured;
  reg [OUTPUT_BITS-1:0] chain;

  always @(posedge system_clock) begin
    captured <= outputs;
    chain <= scan_load ? captured : {chain[OUTPUT_BITS-2:0], 1'b0};
  end

  assign scan_out = chain[OUTPUT_BITS-1];

endmodule

`default_nettype wire
