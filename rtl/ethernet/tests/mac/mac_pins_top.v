// Port A's MAC on its own balls with the board clocking, frames looped back, for place and route.
`default_nettype none

module mac_pins_top (
    input  wire       crossing_clock,
    input  wire       oscillator,
    input  wire       board_reset_n,
    input  wire [4:0] geographic_address,
    output wire [3:0] led,
    input  wire       phy_a_rx_clock,
    input  wire [3:0] phy_a_rx_data,
    input  wire       phy_a_rx_control,
    output wire       phy_a_tx_clock,
    output wire [3:0] phy_a_tx_data,
    output wire       phy_a_tx_control,
    output wire       phy_a_mdc,
    inout  wire       phy_a_mdio,
    output wire       phy_a_reset_n
);

    // CLOCKS AND RESETS
    wire system_clock;
    wire system_clock_shifted;
    wire system_lock;
    wire power_up_reset;
    wire rx_reset;

    board_clocking clocks (
        .crossing_clock       (crossing_clock),
        .oscillator           (oscillator),
        .power_up_reset       (power_up_reset),
        .scan                 (1'b0),
        .rearm                (1'b0),
        .restart              (1'b0),
        .phase_start          (1'b0),
        .phase_steps          (8'd0),
        .phase_offset         (),
        .phase_busy           (),
        .eclk_left            (),
        .core_clock           (),
        .eclk_right           (),
        .sclk_right           (),
        .system_clock         (system_clock),
        .system_clock_shifted (system_clock_shifted),
        .crossing_lock        (),
        .crossing_lock_system (),
        .system_lock          (system_lock),
        .slot                 (),
        .slot_right           (),
        .grid_good            (),
        .right_grid_good      ()
    );

    reset_synchronizer power_up_sync (
        .clock (system_clock),
        .hold  (!system_lock || !board_reset_n),
        .reset (power_up_reset)
    );

    reset_synchronizer rx_sync (
        .clock (phy_a_rx_clock),
        .hold  (power_up_reset),
        .reset (rx_reset)
    );

    assign phy_a_reset_n = !power_up_reset;

    // MDIO_ACCESS FROM THE SLOT PINS
    reg [26:0] access_value;
    reg [1:0]  access_strobe;

    always @(posedge system_clock) begin
        access_value <= {access_value[25:0], geographic_address[1]};
        access_strobe <= {access_strobe[0], geographic_address[0]};
    end

    // MAC WITH ITS FRAMES LOOPED BACK
    wire [7:0]  frame_data;
    wire        frame_valid;
    wire        frame_last;
    wire        frame_ready;
    wire [31:0] frames_received;
    wire [31:0] frames_dropped;
    wire [31:0] bursts_unframed;
    wire [31:0] frames_sent;
    wire [31:0] mdio_status;
    wire        phy_configured;
    wire        mdio_out;
    wire        mdio_enable;

    ethernet_mac mac (
        .rgmii_rx_clock         (phy_a_rx_clock),
        .rgmii_rx_data          (phy_a_rx_data),
        .rgmii_rx_control       (phy_a_rx_control),
        .rgmii_tx_clock         (phy_a_tx_clock),
        .rgmii_tx_data          (phy_a_tx_data),
        .rgmii_tx_control       (phy_a_tx_control),
        .mdc                    (phy_a_mdc),
        .mdio_out               (mdio_out),
        .mdio_enable            (mdio_enable),
        .mdio_in                (phy_a_mdio),
        .rx_reset               (rx_reset),
        .system_clock           (system_clock),
        .system_clock_shifted   (system_clock_shifted),
        .system_reset           (power_up_reset),
        .power_up_reset         (power_up_reset),
        .management_reset       (power_up_reset),
        .receive_data           (frame_data),
        .receive_valid          (frame_valid),
        .receive_last           (frame_last),
        .receive_ready          (frame_ready),
        .transmit_data          (frame_data),
        .transmit_valid         (frame_valid),
        .transmit_last          (frame_last),
        .transmit_ready         (frame_ready),
        .frames_received        (frames_received),
        .frames_dropped         (frames_dropped),
        .bursts_unframed        (bursts_unframed),
        .frames_sent            (frames_sent),
        .phy_configured         (phy_configured),
        .mdio_access_write      (access_strobe == 2'b01),
        .mdio_access_write_data (access_value),
        .mdio_access_read_data  (mdio_status),
        .delay_start            (1'b0),
        .delay_target           (8'd0),
        .delay                  (),
        .delay_busy             ()
    );

    assign phy_a_mdio = mdio_enable ? mdio_out : 1'bz;

    // COUNTS TO THE LIGHTS
    reg [3:0] lights;

    always @(posedge system_clock)
        lights <= {^frames_received, ^frames_dropped ^ ^bursts_unframed, ^frames_sent, ^mdio_status ^ phy_configured};

    assign led = lights;

endmodule

`default_nettype wire
