// Crossing grid and divider phase check from the sampled 40 MHz phase reference.
`default_nettype none

module crossing_grid #(
    parameter integer GOOD_CROSSINGS = 16
) (
    input  wire       clock,
    input  wire       restart,
    input  wire       reference,
    input  wire       partner_zero,    // the other side's slot_zero
    output reg  [1:0] slot,
    output reg        slot_zero,
    output reg        phase_good,
    output reg        phase_bad
);

    // LOCAL RESET
    wire reset;

    reset_synchronizer restart_sync (
        .clock (clock),
        .hold  (restart),
        .reset (reset)
    );

    // REFERENCE SAMPLING
    // The reference is sampled as data. Its phase is set in the PLL so that the samples fall
    // 2.1 ns from either edge, and the first register is the listed crossing reference_sample.
    (* async_reg = "true" *) reg reference_sample;
    reg [2:0] history;

    always @(posedge clock) begin
        reference_sample <= reference;
        history <= {history[1:0], reference_sample};
    end

    // PAIRING CHECK
    // The other side's slot-0 flag is sampled in the same way. With both dividers on the same edge
    // it also reads low, high, low at the starts of slots 0, 1 and 2. A divider half a core period
    // after its partner reads the flag one slot early, and its partner reads this side's flag one
    // slot early when it is half a period before, so every wrong pairing fails on one side.
    (* async_reg = "true" *) reg partner_sample;
    reg [2:0] partner_history;

    always @(posedge clock) begin
        partner_sample <= partner_zero;
        partner_history <= {partner_history[1:0], partner_sample};
    end

    // SLOT COUNTER
    // The reference rises inside slot 0, so its first high sample is taken at the start of slot 1
    // and reaches history[0] two cycles later, at the end of slot 2.
    wire       rising = history[0] && !history[1];
    wire [1:0] slot_after = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    wire [1:0] slot_next = rising ? 2'd0 : slot_after;

    always @(posedge clock or posedge reset)
        if (reset) begin
            slot <= 2'd0;
            slot_zero <= 1'b0;
        end else begin
            slot <= slot_next;
            slot_zero <= slot_next == 2'd0;
        end

    // PHASE CHECK
    // In slot 0 the history holds the samples taken at the starts of the previous crossing's
    // slots 0, 1 and 2, which must read low, high, low, and so must the partner's flag.
    // The verdict is reset asynchronously, because the divided clock is stopped while the
    // divider is held and a stale good verdict must not reach the restart controller.
    reg [2:0] primed;
    reg [4:0] good_count;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            primed <= 3'd0;
            good_count <= 5'd0;
            phase_good <= 1'b0;
            phase_bad <= 1'b0;
        end else if (slot == 2'd0) begin
            if (primed != 3'd7) begin
                primed <= primed + 3'd1;
            end else if (history != 3'b010 || partner_history != 3'b010) begin
                phase_good <= 1'b0;
                phase_bad <= 1'b1;
            end else if (!phase_bad) begin
                if (good_count == GOOD_CROSSINGS[4:0] - 5'd1)
                    phase_good <= 1'b1;
                else
                    good_count <= good_count + 5'd1;
            end
        end
    end

endmodule

`default_nettype wire
