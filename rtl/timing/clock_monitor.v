// Crossing-clock frequency meter, crossing clock guard and clock-present flags in the system domain.
`default_nettype none

module clock_monitor #(
    parameter integer WINDOW_CYCLES = 125000,    // 1 ms of the 125 MHz system clock
    parameter integer BAND_LOW = 39000,
    parameter integer BAND_HIGH = 41000,
    parameter integer PRESENT_CYCLES = 64
) (
    input  wire        system_clock,
    input  wire        system_reset,
    input  wire        power_up_reset,
    input  wire        crossing_clock,
    input  wire        phy_a_rx_clock,
    input  wire        phy_b_rx_clock,
    input  wire        guard_off,
    output wire [31:0] crossing_clock_frequency,
    output reg         guard_tripped,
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
    reg [19:0] measurement;
    reg        judge;

    always @(posedge system_clock) begin
        judge <= 1'b0;
        if (system_reset) begin
            window <= 17'd0;
            window_start <= crossing_count;
        end else if (window == WINDOW_CYCLES[16:0] - 17'd1) begin
            window <= 17'd0;
            window_start <= crossing_count;
            measurement <= crossing_count - window_start;
            judge <= 1'b1;
        end else begin
            window <= window + 17'd1;
        end
    end

    assign crossing_clock_frequency = {12'd0, measurement};

    // BAND CHECK
    // The limits are constants, so each comparison reduces to a chain of ANDs and ORs over the
    // measurement's bits, which takes a few LUTs where a subtraction would take a carry chain.
    function automatic at_least(input [19:0] value, input [19:0] limit);
        integer k;
        begin
            at_least = 1'b1;
            for (k = 0; k < 20; k = k + 1)
                at_least = limit[k] ? value[k] && at_least : value[k] || at_least;
        end
    endfunction

    wire in_band = at_least(measurement, BAND_LOW[19:0]) && !at_least(measurement, BAND_HIGH[19:0] + 20'd1);

    // GUARD
    // The last measurement, the verdict and the run of in-band measurements have configuration
    // values and no reset, so no reset of any domain releases a guard that holds the core. The run
    // matters only up to one measurement before the present one, so a flag keeps it.
    reg previous_in_band;

    initial begin
        measurement = 20'd0;
        guard_tripped = 1'b0;
        previous_in_band = 1'b0;
    end

    always @(posedge system_clock) begin
        if (judge)
            previous_in_band <= in_band;

        if (guard_off)
            guard_tripped <= 1'b0;
        else if (judge && !in_band)
            guard_tripped <= 1'b1;
        else if (judge && previous_in_band)
            guard_tripped <= 1'b0;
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
