// Steps the crossing PLL's phase reference output on the host's request.
`default_nettype none

module reference_phase (
    input  wire       clock,
    input  wire       reset,
    input  wire       start,
    input  wire [7:0] steps,             // two's complement, positive later
    output reg        phase_direction,   // PHASEDIR, 0 later
    output reg        phase_step,        // PHASESTEP, the PLL steps on its falling edge
    output reg  [7:0] offset,
    output wire       busy
);

    // STEP TIMING
    // PHASESTEP is high in cycles 2 and 3 of a step and falls at cycle 4, so PHASEDIR has been
    // stable for at least 32 ns and the pulse lasts 16 ns, against the 5 ns that the PLL needs.
    localparam [3:0] STEP_CYCLES = 4'd12;

    reg [7:0] remaining;
    reg [3:0] cycle;

    assign busy = remaining != 8'd0;

    // OFFSET
    // The offset mirrors the PLL, which no reset of the design returns to the build's phase, so it
    // has a power-up value and no reset. It counts modulo the 96 steps of a reference period and
    // reads -48 to +47, so a stored value always names the same phase.
    localparam [7:0] HIGHEST = 8'd47;
    localparam [7:0] LOWEST = 8'd208;    // -48

    initial offset = 8'd0;

    always @(posedge clock)
        if (busy && cycle == 4'd3) begin
            if (phase_direction)
                offset <= offset == LOWEST ? HIGHEST : offset - 8'd1;
            else
                offset <= offset == HIGHEST ? LOWEST : offset + 8'd1;
        end

    // STEP SEQUENCE
    always @(posedge clock or posedge reset) begin
        if (reset) begin
            remaining <= 8'd0;
            cycle <= 4'd0;
            phase_direction <= 1'b0;
            phase_step <= 1'b0;
        end else if (!busy) begin
            cycle <= 4'd0;
            phase_step <= 1'b0;
            if (start) begin
                remaining <= steps[7] ? 8'd0 - steps : steps;
                phase_direction <= steps[7];
            end
        end else begin
            cycle <= cycle == STEP_CYCLES - 4'd1 ? 4'd0 : cycle + 4'd1;
            phase_step <= cycle == 4'd1 || cycle == 4'd2;
            if (cycle == STEP_CYCLES - 4'd1)
                remaining <= remaining - 8'd1;
        end
    end

endmodule

`default_nettype wire
