// Two-register synchronizer for a level that changes slowly against the receiving clock.
`default_nettype none

module level_synchronizer #(
    parameter integer WIDTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] level,
    output wire [WIDTH-1:0] synchronized
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta_sync;
    reg [WIDTH-1:0] stable_sync;

    always @(posedge clock) begin
        meta_sync <= level;
        stable_sync <= meta_sync;
    end

    assign synchronized = stable_sync;

endmodule

`default_nettype wire
