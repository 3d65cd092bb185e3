// Reset domains of the board, each released synchronously in its own clock.
`default_nettype none

module board_resets #(
    parameter integer SOFT_CYCLES = 16,
    parameter integer PHY_RESET_CYCLES = 1250000    // 10 ms, 1 to 2,097,152
) (
    input  wire       system_clock,
    input  wire       core_clock,
    input  wire       sclk_right,
    input  wire       phy_a_rx_clock,
    input  wire       phy_b_rx_clock,
    input  wire       board_reset_n,
    input  wire       system_lock,
    input  wire       crossing_lock_system,
    input  wire       grid_good,
    input  wire       right_grid_good,
    input  wire       guard_tripped,
    input  wire [3:0] soft_reset,
    input  wire       phy_a_rx_present,
    input  wire       phy_b_rx_present,
    output wire       power_up_reset,
    output wire       system_reset,
    output wire       core_reset,
    output wire       right_reset,
    output wire       phy_a_rx_reset,
    output wire       phy_b_rx_reset,
    output reg        phy_reset_n,
    output wire       management_reset
);

    // POWER-UP
    wire power_up_hold = !system_lock || !board_reset_n;

    reset_synchronizer power_up_sync (
        .clock (system_clock),
        .hold  (power_up_hold),
        .reset (power_up_reset)
    );

    // SOFT RESETS
    // SOFT_RESET bits are one-cycle pulses from the register bus. Each is stretched here, outside
    // the system reset, so the system soft reset also covers the bus that wrote it.
    reg [3:0] soft_hold;
    reg [4:0] soft_count [0:3];

    always @(posedge system_clock or posedge power_up_reset) begin : stretch
        integer k;
        if (power_up_reset) begin
            soft_hold <= 4'd0;
            for (k = 0; k < 4; k = k + 1)
                soft_count[k] <= 5'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (soft_reset[k]) begin
                    soft_hold[k] <= 1'b1;
                    soft_count[k] <= 5'd0;
                end else if (soft_hold[k]) begin
                    if (soft_count[k] == SOFT_CYCLES[4:0] - 5'd1)
                        soft_hold[k] <= 1'b0;
                    else
                        soft_count[k] <= soft_count[k] + 5'd1;
                end
            end
        end
    end

    // SYSTEM
    reset_synchronizer system_sync (
        .clock (system_clock),
        .hold  (power_up_reset || soft_hold[0]),
        .reset (system_reset)
    );

    // CORE AND RIGHT SIDE
    // The core is held from the system domain. A stopped system clock leaves the hold asserted,
    // because the divider phase checks also run on it. The holds take the synchronized power-up
    // reset, which asserts as fast as the raw hold but releases on a system clock edge.
    reg core_hold;

    always @(posedge system_clock or posedge power_up_reset) begin
        if (power_up_reset)
            core_hold <= 1'b1;
        else
            core_hold <= !crossing_lock_system || !grid_good || !right_grid_good || guard_tripped || soft_hold[1];
    end

    reset_synchronizer core_sync (
        .clock (core_clock),
        .hold  (core_hold),
        .reset (core_reset)
    );

    reset_synchronizer right_sync (
        .clock (sclk_right),
        .hold  (core_hold),
        .reset (right_reset)
    );

    // PHY RECEIVE
    reg phy_a_hold;
    reg phy_b_hold;

    always @(posedge system_clock or posedge power_up_reset) begin
        if (power_up_reset) begin
            phy_a_hold <= 1'b1;
            phy_b_hold <= 1'b1;
        end else begin
            phy_a_hold <= !phy_a_rx_present || soft_hold[2];
            phy_b_hold <= !phy_b_rx_present || soft_hold[3];
        end
    end

    reset_synchronizer phy_a_sync (
        .clock (phy_a_rx_clock),
        .hold  (phy_a_hold),
        .reset (phy_a_rx_reset)
    );

    reset_synchronizer phy_b_sync (
        .clock (phy_b_rx_clock),
        .hold  (phy_b_hold),
        .reset (phy_b_rx_reset)
    );

    // PHY RESET STRETCH
    // The count starts at 2^21 - PHY_RESET_CYCLES, so its carry out ends the stretch without a compare.
    localparam [21:0] PHY_RESET_START = 22'h200000 - PHY_RESET_CYCLES[21:0];

    reg [20:0] phy_reset_count;

    always @(posedge system_clock or posedge power_up_reset) begin
        if (power_up_reset) begin
            phy_reset_count <= PHY_RESET_START[20:0];
            phy_reset_n <= 1'b0;
        end else if (!phy_reset_n) begin
            {phy_reset_n, phy_reset_count} <= {1'b0, phy_reset_count} + 22'd1;
        end
    end

    assign management_reset = power_up_reset || !phy_reset_n;

endmodule

`default_nettype wire
