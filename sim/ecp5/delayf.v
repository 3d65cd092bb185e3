// Simulation model of the ECP5 input delay line, user-defined or in a named mode.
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

    // A named mode loads tap 39 and matches the data to the clock's insertion delay, which no
    // model here has, so the data pass unchanged at that tap as in the DELAYG model. Each tap
    // above it adds 25 ps. A tap below it would need the data earlier than they arrive, so the
    // model passes them unchanged there and counts the edges in early_edges.
    localparam NAMED = DEL_MODE != "USER_DEFINED";
    localparam integer LOAD_TAP = NAMED ? 39 : DEL_VALUE;

    integer tap;
    integer early_edges;

    initial begin
        tap = LOAD_TAP;
        early_edges = 0;
        Z = 1'b0;
    end

    // TAP CONTROL
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap = LOAD_TAP;
        else if (!DIRECTION && tap < LAST_TAP)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

    function automatic integer delay_of(input integer position);
        delay_of = NAMED ? (position > LOAD_TAP ? (position - LOAD_TAP) * TAP_PS : 0) : position * TAP_PS;
    endfunction

    // Every edge is carried by its own process, a transport delay that lets a bit shorter than the delay pass.
    task automatic pass_later(input reg value, input integer delay_ps);
        begin
            #(delay_ps) Z = value;
        end
    endtask

    always @(posedge A or negedge A) begin
        if (NAMED && tap < LOAD_TAP)
            early_edges = early_edges + 1;
        fork
            pass_later(A, delay_of(tap));
        join_none
    end

endmodule
