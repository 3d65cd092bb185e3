// MAC layer of one Ethernet port: RGMII cells, receive and transmit MAC, frame FIFO and MDIO.
`default_nettype none

module ethernet_mac #(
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

    // RECEIVE FRAME STREAM
    output wire [7:0]  receive_data,
    output wire        receive_valid,
    output wire        receive_last,
    input  wire        receive_ready,

    // TRANSMIT FRAME STREAM
    input  wire [7:0]  transmit_data,
    input  wire        transmit_valid,
    input  wire        transmit_last,
    output wire        transmit_ready,

    // STATUS AND MDIO_ACCESS
    output wire [31:0] frames_received,
    output wire [31:0] frames_dropped,
    output wire [31:0] bursts_unframed,
    output reg  [31:0] frames_sent,
    output wire        phy_configured,
    input  wire        mdio_access_write,
    input  wire [26:0] mdio_access_write_data,
    output wire [31:0] mdio_access_read_data,

    // RECEIVE DELAY
    input  wire        delay_start,
    input  wire [7:0]  delay_target,
    output wire [7:0]  delay,
    output wire        delay_busy
);

    // RECEIVE POWER-UP RESET
    // The frame FIFO's write pointers and the receive counts clear only at power-up. This copy is
    // asserted at once, without a receive clock, and released on it.
    wire rx_power_up_reset;

    reset_synchronizer rx_power_up_sync (
        .clock (rgmii_rx_clock),
        .hold  (power_up_reset),
        .reset (rx_power_up_reset)
    );

    // RECEIVE
    wire [7:0] rx_data;
    wire       rx_data_valid;
    wire       rx_error;

    wire delay_load_n;
    wire delay_move;
    wire delay_direction;

    receive_delay rx_delay (
        .clock     (system_clock),
        .reset     (power_up_reset),
        .start     (delay_start),
        .target    (delay_target),
        .load_n    (delay_load_n),
        .move      (delay_move),
        .direction (delay_direction),
        .delay     (delay),
        .busy      (delay_busy)
    );

    rgmii_receiver rgmii_in (
        .rx_clock        (rgmii_rx_clock),
        .rgmii_data      (rgmii_rx_data),
        .rgmii_control   (rgmii_rx_control),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .data            (rx_data),
        .data_valid      (rx_data_valid),
        .error           (rx_error)
    );

    wire       fifo_write;
    wire [8:0] fifo_write_data;
    wire       fifo_commit;
    wire       fifo_discard;
    wire       fifo_full;
    wire       frame_good;
    wire       frame_dropped;
    wire       burst_unframed;

    mac_receiver receiver (
        .clock           (rgmii_rx_clock),
        .reset           (rx_reset),
        .data            (rx_data),
        .data_valid      (rx_data_valid),
        .error           (rx_error),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data),
        .fifo_commit     (fifo_commit),
        .fifo_discard    (fifo_discard),
        .fifo_full       (fifo_full),
        .frame_good      (frame_good),
        .frame_dropped   (frame_dropped),
        .burst_unframed  (burst_unframed)
    );

    frame_fifo fifo (
        .write_clock          (rgmii_rx_clock),
        .write_reset          (rx_reset),
        .write_power_up_reset (rx_power_up_reset),
        .write                (fifo_write),
        .write_data           (fifo_write_data),
        .commit               (fifo_commit),
        .discard              (fifo_discard),
        .full                 (fifo_full),
        .read_clock           (system_clock),
        .read_reset           (system_reset),
        .read_power_up_reset  (power_up_reset),
        .read_data            (receive_data),
        .read_valid           (receive_valid),
        .read_last            (receive_last),
        .read_ready           (receive_ready)
    );

    // RECEIVE COUNTS
    mac_count_sync received_count (
        .source_clock   (rgmii_rx_clock),
        .source_reset   (rx_power_up_reset),
        .event_pulse    (frame_good),
        .clock          (system_clock),
        .power_up_reset (power_up_reset),
        .reset          (system_reset),
        .count          (frames_received)
    );

    mac_count_sync dropped_count (
        .source_clock   (rgmii_rx_clock),
        .source_reset   (rx_power_up_reset),
        .event_pulse    (frame_dropped),
        .clock          (system_clock),
        .power_up_reset (power_up_reset),
        .reset          (system_reset),
        .count          (frames_dropped)
    );

    mac_count_sync unframed_count (
        .source_clock   (rgmii_rx_clock),
        .source_reset   (rx_power_up_reset),
        .event_pulse    (burst_unframed),
        .clock          (system_clock),
        .power_up_reset (power_up_reset),
        .reset          (system_reset),
        .count          (bursts_unframed)
    );

    // TRANSMIT
    wire [7:0] tx_data;
    wire       tx_enable;
    wire       tx_error;
    wire       frame_sent;

    mac_transmitter transmitter (
        .clock          (system_clock),
        .reset          (system_reset),
        .transmit_data  (transmit_data),
        .transmit_valid (transmit_valid),
        .transmit_last  (transmit_last),
        .transmit_ready (transmit_ready),
        .tx_data        (tx_data),
        .tx_enable      (tx_enable),
        .tx_error       (tx_error),
        .frame_sent     (frame_sent)
    );

    rgmii_transmitter rgmii_out (
        .clock         (system_clock),
        .clock_shifted (system_clock_shifted),
        .data          (tx_data),
        .enable        (tx_enable),
        .error         (tx_error),
        .rgmii_clock   (rgmii_tx_clock),
        .rgmii_data    (rgmii_tx_data),
        .rgmii_control (rgmii_tx_control)
    );

    always @(posedge system_clock) begin
        if (system_reset)
            frames_sent <= 32'd0;
        else
            frames_sent <= frames_sent + {31'd0, frame_sent};
    end

    // MANAGEMENT
    mdio_master #(
        .PHY_ADDRESS    (PHY_ADDRESS),
        .STARTUP_CYCLES (MDIO_STARTUP_CYCLES)
    ) management (
        .clock          (system_clock),
        .reset          (management_reset),
        .mdc            (mdc),
        .mdio_out       (mdio_out),
        .mdio_enable    (mdio_enable),
        .mdio_in        (mdio_in),
        .access_start   (mdio_access_write),
        .access_value   (mdio_access_write_data),
        .access_status  (mdio_access_read_data),
        .configured     (phy_configured)
    );

endmodule

`default_nettype wire
