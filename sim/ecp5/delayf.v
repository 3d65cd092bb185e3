// Simulation model of the ECP5 input delay line in user-defined mode.
`timescale 1ps/1ps

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // The step is an assumed figure, the data sheet gives none for this grade.
    localparam integer TAP_PS = 25;
    localparam integer LAST_TAP = 127;

    integer tap;

    initial begin
        tap = DEL_VALUE;
        Z = 1'b0;
    end

    // TAP CONTROL
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap = DEL_VALUE;
        else if (!DIRECTION && tap < LAST_TAP)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

    // Every edge is carried by its own process, a transport delay that lets a bit shorter than the delay pass.
    task automatic pass_later(input reg value, input integer delay_ps);
        begin
            #(delay_ps) Z = value;
        end
    endtask

    always @(posedge A or negedge A)
        fork
            pass_later(A, tap * TAP_PS);
        join_none

endmodule
