// Receive MAC: finds the start delimiter, checks FCS and length, and commits good frames.
`default_nettype none

module mac_receiver #(
    parameter integer MINIMUM_LENGTH = 64,      // with FCS
    parameter integer MAXIMUM_LENGTH = 1522
) (
    input  wire       clock,
    input  wire       reset,
    input  wire [7:0] data,
    input  wire       data_valid,
    input  wire       error,
    output reg        fifo_write,
    output reg  [8:0] fifo_write_data,          // bit 8 marks the frame's last byte
    output reg        fifo_commit,
    output reg        fifo_discard,
    input  wire       fifo_full,
    output reg        frame_good,
    output reg        frame_dropped,
    output reg        burst_unframed
);

    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] START_BYTE = 8'hD5;
    localparam [31:0] RESIDUE = 32'hDEBB_20E3;  // CRC register after a frame with its good FCS

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] FRAME = 2'd2;
    localparam [1:0] SKIP = 2'd3;

    reg [1:0]  state;
    reg [31:0] crc;
    reg [10:0] length;
    reg        length_good;                     // length in range, registered as each byte arrives
    reg        receive_error;
    reg        overflow;
    reg [7:0]  held [0:4];                      // last five bytes, held[0] the newest
    reg [2:0]  held_count;

    wire [31:0] crc_next;

    mac_crc_step crc_step (
        .crc  (crc),
        .data (data),
        .next (crc_next)
    );

    // VERDICT AT THE END OF A FRAME
    wire frame_ok = crc == RESIDUE && length_good && !receive_error && !overflow && held_count == 3'd5;

    always @(posedge clock) begin : receive
        integer k;

        fifo_write <= 1'b0;
        fifo_write_data <= {!data_valid, held[4]};
        fifo_commit <= 1'b0;
        fifo_discard <= 1'b0;
        frame_good <= 1'b0;
        frame_dropped <= 1'b0;
        burst_unframed <= 1'b0;

        // RESET
        // A frame cut by the reset, or one that starts while it lasts, is dropped and counted once.
        // The rest of a burst that is still running at the release is skipped without a count.
        if (reset) begin
            frame_dropped <= state == PREAMBLE || state == FRAME || (state == IDLE && data_valid);
            fifo_discard <= 1'b1;
            state <= data_valid ? SKIP : IDLE;
            held_count <= 3'd0;
        end else begin
            case (state)
                IDLE, PREAMBLE: begin
                    crc <= 32'hFFFF_FFFF;
                    length <= 11'd0;
                    length_good <= 1'b0;
                    receive_error <= 1'b0;
                    overflow <= 1'b0;
                    held_count <= 3'd0;

                    // START DELIMITER SEARCH
                    // A burst without the delimiter is counted once, at its first byte that is
                    // neither preamble nor delimiter or at the fall of RX_DV after preamble alone.
                    if (!data_valid) begin
                        state <= IDLE;
                        burst_unframed <= state == PREAMBLE;
                    end else if (data == START_BYTE) begin
                        state <= FRAME;
                    end else if (data == PREAMBLE_BYTE) begin
                        state <= PREAMBLE;
                    end else begin
                        state <= SKIP;
                        burst_unframed <= 1'b1;
                    end
                end

                // FRAME BYTES
                // The FCS is known only when RX_DV falls, so every byte waits five places. The
                // oldest byte is written as the next one arrives, and the last data byte is
                // written with its flag at the end, while the four FCS bytes are never written.
                FRAME: begin
                    if (data_valid) begin
                        crc <= crc_next;
                        if (length != 11'h7FF)
                            length <= length + 11'd1;
                        length_good <= length >= MINIMUM_LENGTH[10:0] - 11'd1
                                       && length <= MAXIMUM_LENGTH[10:0] - 11'd1;
                        if (error)
                            receive_error <= 1'b1;
                        held[0] <= data;
                        for (k = 1; k < 5; k = k + 1)
                            held[k] <= held[k - 1];
                        if (held_count == 3'd5) begin
                            if (fifo_full)
                                overflow <= 1'b1;
                            else if (!overflow)
                                fifo_write <= 1'b1;
                        end else begin
                            held_count <= held_count + 3'd1;
                        end
                    end else begin
                        state <= IDLE;
                        if (frame_ok && !fifo_full) begin
                            fifo_write <= 1'b1;
                            fifo_commit <= 1'b1;
                            frame_good <= 1'b1;
                        end else begin
                            fifo_discard <= 1'b1;
                            frame_dropped <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (!data_valid)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
