// Simulation model of the ECP5 four-bit input gearbox with a sampling uncertainty window.
`timescale 1ps/1ps

module IDDRX2F #(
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

    // A data edge closer than this to an ECLK edge gives a random sample.
    parameter integer UNCERTAINTY_PS = 150;

    reg [3:0] samples;
    reg [3:0] previous;
    reg [7:0] window;
    reg [1:0] slip;
    reg [1:0] index;
    reg       slow_edge_seen;
    time      last_change;

    initial begin
        samples = 4'd0;
        previous = 4'd0;
        slip = 2'd0;
        index = 2'd0;
        slow_edge_seen = 1'b0;
        last_change = 0;
        {Q3, Q2, Q1, Q0} = 4'd0;
    end

    always @(posedge D or negedge D)
        last_change = $time;

    // SAMPLING ON BOTH ECLK EDGES
    // The sample is resolved one window after the edge, once it is known whether D moved inside the window.
    // The sample index restarts at the ECLK edge that coincides with the SCLK rising edge, which must lie within the window.
    always @(posedge ECLK or negedge ECLK) begin : sample
        time edge_time;
        reg  value;
        edge_time = $time;
        #(UNCERTAINTY_PS);
        if (last_change > edge_time - UNCERTAINTY_PS && edge_time >= UNCERTAINTY_PS)
            value = $random;
        else
            value = D;
        if (slow_edge_seen) begin
            index = 2'd0;
            slow_edge_seen = 1'b0;
        end else begin
            index = index + 2'd1;
        end
        samples[index] = value;
    end

    // TRANSFER ON SCLK
    // Every ALIGNWD pulse moves the word boundary one bit later, four pulses return to the start.
    always @(posedge SCLK) begin
        slow_edge_seen = 1'b1;
        window = {samples, previous};
        previous = samples;
        if (RST) begin
            slip = 2'd0;
            {Q3, Q2, Q1, Q0} <= 4'd0;
        end else begin
            if (ALIGNWD)
                slip = slip + 2'd1;
            {Q3, Q2, Q1, Q0} <= window[4 - slip +: 4];
        end
    end

endmodule
