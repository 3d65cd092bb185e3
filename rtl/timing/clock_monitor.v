// Crossing-clock frequency meter and clock-present flags in the system domain.
`default_nettype none

module clock_monitor #(
    parameter integer WINDOW_CYCLES = 125000,    // 1 ms of the 125 MHz system clock
    parameter integer PRESENT_CYCLES = 64
) (
    input  wire        system_clock,
    input  wire        system_reset,
    input  wire        power_up_reset,
    input  wire        crossing_clock,
    input  wire        phy_a_rx_clock,
    input  wire        phy_b_rx_clock,
    output reg  [31:0] crossing_clock_frequency,
    output wire        crossing_clock_present,
    output wire        phy_a_rx_present,
    output wire        phy_b_rx_present
);

    // SOURCE COUNTERS
    wire [19:0] crossing_count;
    wire [3:0]  phy_a_count;
    wire [3:0]  phy_b_count;

    gray_count_sync #(.WIDTH(20)) crossing_meter (
        .source_clock (crossing_clock),
        .clock        (system_clock),
        .count        (crossing_count)
    );

    gray_count_sync #(.WIDTH(4)) phy_a_meter (
        .source_clock (phy_a_rx_clock),
        .clock        (system_clock),
        .count        (phy_a_count)
    );

    gray_count_sync #(.WIDTH(4)) phy_b_meter (
        .source_clock (phy_b_rx_clock),
        .clock        (system_clock),
        .count        (phy_b_count)
    );

    // FREQUENCY WINDOW
    reg [16:0] window;
    reg [19:0] window_start;

    always @(posedge system_clock) begin
        if (system_reset) begin
            window <= 17'd0;
            window_start <= crossing_count;
            crossing_clock_frequency <= 32'd0;
        end else if (window == WINDOW_CYCLES[16:0] - 17'd1) begin
            window <= 17'd0;
            window_start <= crossing_count;
            crossing_clock_frequency <= {12'd0, crossing_count - window_start};
        end else begin
            window <= window + 17'd1;
        end
    end

    // PRESENT FLAGS
    // The flags hold the PHY receive domains and qualify the core's ready flag, so only the
    // power-up reset clears them. A system reset would otherwise reset both receive domains too.
    clock_present #(.PRESENT_CYCLES(PRESENT_CYCLES)) crossing_present (
        .clock   (system_clock),
        .reset   (power_up_reset),
        .count   (crossing_count[3:0]),
        .present (crossing_clock_present)
    );

    clock_present #(.PRESENT_CYCLES(PRESENT_CYCLES)) phy_a_present (
        .clock   (system_clock),
        .reset   (power_up_reset),
        .count   (phy_a_count),
        .present (phy_a_rx_present)
    );

    clock_present #(.PRESENT_CYCLES(PRESENT_CYCLES)) phy_b_present (
        .clock   (system_clock),
        .reset   (power_up_reset),
        .count   (phy_b_count),
        .present (phy_b_rx_present)
    );

endmodule

`default_nettype wire
