// Restarts a clock divider until its grid reports the wanted phase.
`default_nettype none

module divider_restart #(
    parameter integer RESET_CYCLES = 8,
    parameter integer SETTLE_CYCLES = 1024
) (
    input  wire clock,
    input  wire reset,
    input  wire enable,
    input  wire phase_good,
    input  wire phase_bad,
    output reg  divider_reset,
    (* keep *) output reg  grid_good    // keeps its name for the crossing table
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
    // HOLD lasts longer than the verdict synchronizer, so SETTLE never sees a verdict from
    // before the restart.
    reg [1:0]  state;
    reg [10:0] count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            state <= HOLD;
            count <= 11'd0;
            divider_reset <= 1'b1;
            grid_good <= 1'b0;
        end else begin
            case (state)
                HOLD: begin
                    divider_reset <= 1'b1;
                    grid_good <= 1'b0;
                    if (!enabled) begin
                        count <= 11'd0;
                    end else if (count == RESET_CYCLES[10:0] - 11'd1) begin
                        state <= SETTLE;
                        count <= 11'd0;
                        divider_reset <= 1'b0;
                    end else begin
                        count <= count + 11'd1;
                    end
                end
                SETTLE: begin
                    count <= count + 11'd1;
                    if (!enabled || bad || count == SETTLE_CYCLES[10:0] - 11'd1) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                    end else if (good) begin
                        state <= RUN;
                        grid_good <= 1'b1;
                    end
                end
                default: begin
                    if (!enabled || !good) begin
                        state <= HOLD;
                        count <= 11'd0;
                        divider_reset <= 1'b1;
                        grid_good <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
