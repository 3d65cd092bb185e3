// Free-running counter on a source clock, read in another domain through Gray code.
`default_nettype none

module gray_count_sync #(
    parameter integer WIDTH = 16
) (
    input  wire             source_clock,
    input  wire             clock,
    output reg  [WIDTH-1:0] count
);

    // SOURCE SIDE
    // No reset, so the meter keeps counting through every reset of the reading domain.
    reg [WIDTH-1:0] binary;
    reg [WIDTH-1:0] gray_source;

    initial begin
        binary = {WIDTH{1'b0}};
        gray_source = {WIDTH{1'b0}};
    end

    always @(posedge source_clock) begin
        binary <= binary + 1'b1;
        gray_source <= binary ^ (binary >> 1);
    end

    // READING SIDE
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta_sync;
    reg [WIDTH-1:0] gray_stable_sync;

    always @(posedge clock) begin
        gray_meta_sync <= gray_source;
        gray_stable_sync <= gray_meta_sync;
    end

    // GRAY TO BINARY
    reg [WIDTH-1:0] decoded;

    always @(*) begin : decode
        integer k;
        reg parity;
        parity = 1'b0;
        for (k = WIDTH - 1; k >= 0; k = k - 1) begin
            parity = parity ^ gray_stable_sync[k];
            decoded[k] = parity;
        end
    end

    always @(posedge clock)
        count <= decoded;

endmodule

`default_nettype wire
