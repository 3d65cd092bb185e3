// Multi-bit value carried between clock domains as held data under a toggle handshake.
`default_nettype none

module frame_fifo_handshake #(
    parameter integer WIDTH = 13
) (
    input  wire             source_clock,
    input  wire             source_reset,       // power-up only, asserted without a clock
    input  wire [WIDTH-1:0] source_value,
    input  wire             destination_clock,
    input  wire             destination_reset,  // power-up only, asserted without a clock
    (* keep *) output reg  [WIDTH-1:0] destination_value    // keeps its name for the crossing table
);

    // SOURCE
    // The held value changes only after the destination has acknowledged the last one, so it is
    // stable for at least two destination cycles before it is taken. Both sides clear
    // asynchronously, because the PHY holds its receive clock while it is in reset at power-up,
    // and the system side must not take an old value from the receive side then.
    reg [WIDTH-1:0] held;
    reg             request;
    reg             acknowledge;

    (* async_reg = "true" *) reg acknowledge_meta_sync;
    reg acknowledge_stable_sync;

    always @(posedge source_clock or posedge source_reset) begin
        if (source_reset) begin
            held <= {WIDTH{1'b0}};
            request <= 1'b0;
            acknowledge_meta_sync <= 1'b0;
            acknowledge_stable_sync <= 1'b0;
        end else begin
            acknowledge_meta_sync <= acknowledge;
            acknowledge_stable_sync <= acknowledge_meta_sync;
            if (request == acknowledge_stable_sync && held != source_value) begin
                held <= source_value;
                request <= !request;
            end
        end
    end

    // DESTINATION
    (* async_reg = "true" *) reg request_meta_sync;
    reg request_stable_sync;

    always @(posedge destination_clock or posedge destination_reset) begin
        if (destination_reset) begin
            request_meta_sync <= 1'b0;
            request_stable_sync <= 1'b0;
            acknowledge <= 1'b0;
            destination_value <= {WIDTH{1'b0}};
        end else begin
            request_meta_sync <= request;
            request_stable_sync <= request_meta_sync;
            if (request_stable_sync != acknowledge) begin
                destination_value <= held;
                acknowledge <= !acknowledge;
            end
        end
    end

endmodule

`default_nettype wire
