// Restarts a clock divider until its grid reports the wanted phase.
`default_nettype none

module divider_restart #(
    parameter integer RESET_CYCLES = 8,
    parameter integer SETTLE_CYCLES = 1024
) (
    input  wire clock,
    input  wire reset,
    input  wire enable,
    input  wire scan,               // keep the divider phase through a lost verdict
    input  wire rearm,              // clear the grid's verdict only
    input  wire restart,            // restart the divider once
    input  wire phase_good,
    input  wire phase_bad,
    output reg  divider_reset,
    output reg  grid_reset,
    output reg  grid_good
);

    localparam [1:0] HOLD = 2'd0;
    localparam [1:0] SETTLE = 2'd1;
    localparam [1:0] RUN = 2'd2;

    // VERDICT SYNCHRONIZERS
    wire good;
    wire bad;

    level_synchronizer #(.WIDTH(2)) verdict_sync (
        .clock        (clock),
        .level        ({phase_good, phase_bad}),
        .synchronized ({good, bad})
    );

    // RESTART STATE
    // HOLD lasts longer than the verdict synchronizer, so SETTLE never sees a verdict from
    // before the restart. A re-arm holds the grid alone for as long, for the same reason.
    reg [1:0]  state;
    reg [10:0] count;
    reg [3:0]  rearm_count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state <= HOLD;
            count <= 11'd0;
            rearm_count <= 4'd0;
            divider_reset <= 1'b1;
            grid_reset <= 1'b1;
            grid_good <= 1'b0;
        end else begin
            if (rearm)
                rearm_count <= RESET_CYCLES[3:0];
            else if (rearm_count != 4'd0)
                rearm_count <= rearm_count - 4'd1;

            case (state)
                HOLD: begin
                    divider_reset <= 1'b1;
                    grid_reset <= 1'b1;
                    grid_good <= 1'b0;
                    if (!enable) begin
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
                SETTLE: begin
                    count <= count + 11'd1;
                    if (!enable || restart || bad || count == SETTLE_CYCLES[10:0] - 11'd1) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                        grid_reset <= 1'b1;
                    end else if (good) begin
                        state <= RUN;
                        grid_good <= 1'b1;
                    end
                end
                default: begin
                    grid_reset <= rearm || rearm_count != 4'd0;
                    if (!enable || restart || (!good && !scan)) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                        grid_reset <= 1'b1;
                        grid_good <= 1'b0;
                    end else if (scan) begin
                        grid_good <= good && !rearm && rearm_count == 4'd0;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
