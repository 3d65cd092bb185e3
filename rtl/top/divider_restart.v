// Restarts both clock dividers together until both grids report the wanted phase.
`default_nettype none

module divider_restart #(
    parameter integer RESET_CYCLES = 8,
    parameter integer SETTLE_CYCLES = 1024
) (
    input  wire       clock,
    input  wire       reset,
    input  wire       enable,
    input  wire       scan,              // keep the divider phases through a lost verdict
    input  wire       rearm,             // clear the grids' verdicts only
    input  wire       restart,           // restart the dividers once
    input  wire [1:0] phase_good,        // right, left
    input  wire [1:0] phase_bad,
    output reg        divider_reset,
    output reg        grid_reset,
    (* keep *) output reg  [1:0] grid_good    // keeps its name for the crossing table
);

    localparam [1:0] HOLD = 2'd0;
    localparam [1:0] SETTLE = 2'd1;
    localparam [1:0] RUN = 2'd2;

    // VERDICT SYNCHRONIZERS
    wire [1:0] good;
    wire [1:0] bad;

    level_synchronizer #(.WIDTH(2)) left_verdict_sync (
        .clock        (clock),
        .level        ({phase_good[0], phase_bad[0]}),
        .synchronized ({good[0], bad[0]})
    );

    level_synchronizer #(.WIDTH(2)) right_verdict_sync (
        .clock        (clock),
        .level        ({phase_good[1], phase_bad[1]}),
        .synchronized ({good[1], bad[1]})
    );

    // ENABLE STAGE
    // The PLL lock comes from its synchronizer beside the crossing PLL, which can sit across the
    // device from this controller, so it is registered here before the state logic.
    reg enabled;

    always @(posedge clock or posedge reset)
        if (reset)
            enabled <= 1'b0;
        else
            enabled <= enable;

    // RESTART STATE
    // Each grid also checks the other side's slot, so a side held in restart makes the other
    // side's verdict fail. Both dividers therefore restart together, or each restart would knock
    // out the other side. HOLD lasts longer than the verdict synchronizers, so SETTLE never sees a
    // verdict from before the restart, and a re-arm holds the grids for as long.
    reg [1:0]  state;
    reg [10:0] count;
    reg [3:0]  rearm_count;

    wire both_good = &good;
    wire any_bad = |bad;
    wire settled = count == SETTLE_CYCLES[10:0] - 11'd1;
    wire rearming = rearm || rearm_count != 4'd0;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state <= HOLD;
            count <= 11'd0;
            rearm_count <= 4'd0;
            divider_reset <= 1'b1;
            grid_reset <= 1'b1;
            grid_good <= 2'b00;
        end else begin
            if (rearm)
                rearm_count <= RESET_CYCLES[3:0];
            else if (rearm_count != 4'd0)
                rearm_count <= rearm_count - 4'd1;

            case (state)
                HOLD: begin
                    divider_reset <= 1'b1;
                    grid_reset <= 1'b1;
                    grid_good <= 2'b00;
                    if (!enabled) begin
                        count <= 11'd0;
                    end else if (count == RESET_CYCLES[10:0] - 11'd1) begin
                        state <= SETTLE;
                        count <= 11'd0;
                        divider_reset <= 1'b0;
                        grid_reset <= 1'b0;
                    end else begin
                        count <= count + 11'd1;
                    end
                end

                // While scanning, a bad verdict or the time-out keeps the divider phases and
                // goes on to RUN, so that the scan always runs on fixed dividers.
                SETTLE: begin
                    count <= count + 11'd1;
                    if (!enabled || restart || (!scan && (any_bad || settled))) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                        grid_reset <= 1'b1;
                    end else if (both_good || (scan && (any_bad || settled))) begin
                        state <= RUN;
                        grid_good <= scan ? good : 2'b11;
                    end
                end

                default: begin
                    grid_reset <= rearming;
                    if (!enabled || restart || (!both_good && !scan)) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                        grid_reset <= 1'b1;
                        grid_good <= 2'b00;
                    end else begin
                        grid_good <= scan ? good & {2{!rearming}} : 2'b11;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
