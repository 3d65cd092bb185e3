// Fabric stand-ins for the input delay line and gearbox, swapped in by chtype for out-of-context timing of the lane logic.
`default_nettype none

module fabric_delay #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    // The control pins fold into the data so that the delay driver stays in the netlist.
    assign Z = A ^ LOADN ^ MOVE ^ DIRECTION;
    assign CFLAG = 1'b0;

endmodule

module fabric_gearbox #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    always @(posedge SCLK)
        {Q3, Q2, Q1, Q0} <= RST ? 4'd0 : {Q2, Q1, Q0, D ^ ECLK ^ ALIGNWD};

endmodule

`default_nettype wire
