// Clock-present flag from a synchronized counter that must change within a time limit.
`default_nettype none

module clock_present #(
    parameter integer PRESENT_CYCLES = 64
) (
    input  wire       clock,
    input  wire       reset,
    input  wire [3:0] count,
    output reg        present
);

    reg [3:0] last_count;
    reg [7:0] idle;

    always @(posedge clock) begin
        last_count <= count;
        if (reset) begin
            idle <= 8'd0;
            present <= 1'b0;
        end else if (count != last_count) begin
            idle <= 8'd0;
            present <= 1'b1;
        end else if (idle == PRESENT_CYCLES[7:0] - 8'd1) begin
            present <= 1'b0;
        end else begin
            idle <= idle + 8'd1;
        end
    end

endmodule

`default_nettype wire
