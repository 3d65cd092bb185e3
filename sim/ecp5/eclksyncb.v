// Behavioural ECLKSYNCB: edge clock buffer with a glitch-free stop.
`timescale 1ps/1ps

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule
