// Three-entry clock-crossing buffer indexed by each side's own crossing grid slot.
`default_nettype none

module side_buffer #(
    parameter WIDTH = 4
) (
    input  wire             write_clock,
    input  wire [1:0]       write_slot,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_clock,
    input  wire [1:0]       read_slot,
    output reg  [WIDTH-1:0] read_data
);

    // Both grids come from the same 40 MHz phase reference, so the reader takes the entry written one
    // slot earlier and the offset cannot change between resyncs. No pointer is synchronized.
    reg [WIDTH-1:0] entry_0;
    reg [WIDTH-1:0] entry_1;
    reg [WIDTH-1:0] entry_2;

    // WRITE SIDE
    always @(posedge write_clock)
        case (write_slot)
            2'd1:    entry_1 <= write_data;
            2'd2:    entry_2 <= write_data;
            default: entry_0 <= write_data;
        endcase

    // READ SIDE
    always @(posedge read_clock)
        case (read_slot)
            2'd1:    read_data <= entry_0;
            2'd2:    read_data <= entry_1;
            default: read_data <= entry_2;
        endcase

endmodule

`default_nettype wire
