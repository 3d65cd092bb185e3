// Simulation model of the ECP5 four-bit output gearbox.
`timescale 1ps/1ps

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output reg  Q
);

    // Clock-to-pad delay of the model, an assumed figure.
    parameter integer OUTPUT_DELAY_PS = 100;

    reg [3:0] latched;
    reg [3:0] sending;
    reg [1:0] index;
    reg       slow_edge_seen;

    initial begin
        latched = 4'd0;
        sending = 4'd0;
        index = 2'd0;
        slow_edge_seen = 1'b0;
        Q = 1'b0;
    end

    // LOAD ON SCLK
    // A group taken at one SCLK edge leaves on the four ECLK edges that follow the next SCLK edge.
    always @(posedge SCLK) begin
        slow_edge_seen = 1'b1;
        if (RST) begin
            latched <= 4'd0;
            sending <= 4'd0;
        end else begin
            latched <= {D3, D2, D1, D0};
            sending <= latched;
        end
    end

    // SHIFT OUT ON BOTH ECLK EDGES
    always @(posedge ECLK or negedge ECLK) begin
        #(OUTPUT_DELAY_PS);
        if (slow_edge_seen) begin
            index = 2'd0;
            slow_edge_seen = 1'b0;
        end else begin
            index = index + 2'd1;
        end
        Q = sending[index];
    end

endmodule
