// Two-clock design with a level synchronizer, a held value under a toggle handshake and a reset synchronizer.
module crossing_top #(
    parameter UNSYNCHRONIZED = 0,
    parameter STRAY_ENABLE = 0,
    parameter GATED_LEVEL = 0,
    parameter SECOND_READER = 0,
    parameter FABRIC_CLOCK = 0,
    parameter PLL_TRIM = 0
) (
    input  wire       clock_a,
    input  wire       clock_b,
    input  wire       reset_n,
    input  wire [7:0] value,
    output reg  [7:0] result,
    output reg        flag
);

    // SOURCE
    reg [7:0] held;
    reg       request;
    reg       other;

    always @(posedge clock_a) begin
        other <= value[0];
        if (value[1]) begin
            held <= value;
            request <= !request;
        end
    end

    // CAPTURE CLOCK
    // The fabric clock is the planted fault of a clock that no PLL, divider or pad drives.
    wire capture_clock = FABRIC_CLOCK ? clock_b ^ other : clock_b;

    // RESET
    reg [2:0] stages;

    always @(posedge capture_clock or negedge reset_n)
        if (!reset_n)
            stages <= 3'b111;
        else
            stages <= {stages[1:0], 1'b0};

    // REQUEST SYNCHRONIZER
    (* async_reg = "true" *) reg request_meta_sync;
    reg request_stable_sync;

    always @(posedge capture_clock) begin
        request_meta_sync <= GATED_LEVEL ? request ^ other : request;
        request_stable_sync <= request_meta_sync;
    end

    // HELD VALUE
    reg stray;
    reg acknowledge;
    reg [7:0] destination;

    wire take = STRAY_ENABLE ? stray : request_stable_sync != acknowledge;

    always @(posedge capture_clock) begin
        stray <= !stray;
        if (stages[2]) begin
            acknowledge <= 1'b0;
        end else if (take) begin
            destination <= held;
            acknowledge <= !acknowledge;
        end
    end

    // PLL TRIM
    // A register on clock B that steps the phase of a PLL is a crossing into the PLL.
    generate
        if (PLL_TRIM) begin : trim
            (* keep *) EHXPLLL #(
                .CLKI_DIV  (1),
                .CLKFB_DIV (1),
                .CLKOP_DIV (8)
            ) pll (
                .CLKI      (clock_a),
                .CLKFB     (1'b0),
                .PHASESTEP (stray),
                .CLKOP     ()
            );
        end
    endgenerate

    // OUTPUTS
    always @(posedge capture_clock) begin
        result <= destination;
        flag <= UNSYNCHRONIZED ? other : SECOND_READER ? request_meta_sync ^ acknowledge : acknowledge;
    end

endmodule
