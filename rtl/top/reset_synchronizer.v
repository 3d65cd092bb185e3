// Reset with asynchronous assertion and release on the third edge of its own clock.
`default_nettype none

module reset_synchronizer (
    input  wire clock,
    input  wire hold,
    output wire reset
);

    reg [2:0] stages;

    always @(posedge clock or posedge hold) begin
        if (hold)
            stages <= 3'b111;
        else
            stages <= {stages[1:0], 1'b0};
    end

    assign reset = stages[2];

endmodule

`default_nettype wire
