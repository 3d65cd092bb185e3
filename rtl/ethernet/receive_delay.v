// Moves the RGMII receive delay lines one tap at a time to the host's setting.
`default_nettype none

module receive_delay (
    input  wire       clock,
    input  wire       reset,
    input  wire       start,
    input  wire [7:0] target,        // two's complement taps from the mode's delay
    output reg        load_n,
    output reg        move,
    output reg        direction,     // DIRECTION, 0 adds delay
    output reg  [7:0] delay,
    output wire       busy
);

    // MOVE TIMING
    // DIRECTION settles four cycles before MOVE rises, and MOVE is high for four cycles.
    localparam [3:0] MOVE_CYCLES = 4'd15;

    // The reload value lies at tap 39 of 128, so settings are clamped to the taps that exist.
    localparam [7:0] LOWEST = 8'd217;    // -39
    localparam [7:0] HIGHEST = 8'd88;

    reg [7:0] setting;
    reg [3:0] cycle;

    wire [7:0] clamped = $signed(target) < $signed(LOWEST) ? LOWEST
                       : $signed(target) > $signed(HIGHEST) ? HIGHEST : target;

    assign busy = setting != delay;

    wire later = $signed(setting) > $signed(delay);

    // MOVE SEQUENCE
    // The reset reloads the delay lines with the mode's delay through LOADN.
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            load_n <= 1'b0;
            move <= 1'b0;
            direction <= 1'b0;
            setting <= 8'd0;
            delay <= 8'd0;
            cycle <= 4'd0;
        end else begin
            load_n <= 1'b1;
            if (start && !busy)
                setting <= clamped;

            if (!busy) begin
                cycle <= 4'd0;
                move <= 1'b0;
            end else begin
                cycle <= cycle + 4'd1;
                if (cycle == 4'd0)
                    direction <= !later;
                move <= cycle >= 4'd3 && cycle <= 4'd6;
                if (cycle == 4'd7)
                    delay <= direction ? delay - 8'd1 : delay + 8'd1;
                if (cycle == MOVE_CYCLES)
                    cycle <= 4'd0;
            end
        end
    end

endmodule

`default_nettype wire
