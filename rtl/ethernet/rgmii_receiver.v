// RGMII receive pins captured in the I/O cells on the PHY's receive clock.
`default_nettype none

module rgmii_receiver (
    input  wire       rx_clock,
    input  wire [3:0] rgmii_data,
    input  wire       rgmii_control,
    input  wire       delay_load_n,
    input  wire       delay_move,
    input  wire       delay_direction,
    output reg  [7:0] data,
    output reg        data_valid,
    output reg        error
);

    // INPUT DELAY AND DDR CAPTURE
    // The PHY centres its clock in the data eye. SCLK_CENTERED delays the data by the primary
    // clock's insertion delay, so the I/O register sees the pin relationship (note "Ethernet
    // ports", section "RGMII timing budget"). The host moves all five lines from there together.
    wire [4:0] pins = {rgmii_control, rgmii_data};
    wire [4:0] delayed;
    wire [4:0] rising;
    wire [4:0] falling;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : pin
            DELAYF #(
                .DEL_MODE ("SCLK_CENTERED")
            ) delay (
                .A         (pins[k]),
                .LOADN     (delay_load_n),
                .MOVE      (delay_move),
                .DIRECTION (delay_direction),
                .Z         (delayed[k]),
                .CFLAG     ()
            );

            IDDRX1F capture (
                .D    (delayed[k]),
                .SCLK (rx_clock),
                .RST  (1'b0),
                .Q0   (rising[k]),
                .Q1   (falling[k])
            );
        end
    endgenerate

    // BYTE, RX_DV AND RX_ER
    // The control pin carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.
    always @(posedge rx_clock) begin
        data <= {falling[3:0], rising[3:0]};
        data_valid <= rising[4];
        error <= rising[4] ^ falling[4];
    end

endmodule

`default_nettype wire
