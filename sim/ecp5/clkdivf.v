// Behavioural CLKDIVF: divide by two or four, phase set by the release of RST.
`timescale 1ps/1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    // The divider counts from the first CLKI rising edge after RST falls, so the output phase
    // against any slower clock depends on when RST is released. ALIGNWD is not modelled.
    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    integer count;

    // LATE START
    // The plusarg clkdivf_late=<instance> lets the named instance skip the first CLKI edge after
    // RST falls. Two dividers released together then run one CLKI period apart, which the
    // silicon does when the release reaches them on opposite sides of an edge.
    string late_instance;
    reg late_start;
    reg skip;

    initial begin
        CDIVX = 1'b0;
        count = 0;
        late_instance = "";
        late_start = $value$plusargs("clkdivf_late=%s", late_instance) && late_instance == $sformatf("%m");
        skip = late_start;
        if (late_start)
            $display("CLKDIVF model: %m starts one CLKI edge late");
        if (DIV != "2.0" && DIV != "4.0")
            $display("CLKDIVF model: DIV %s is not modelled, dividing by 2", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            count <= 0;
            skip <= late_start;
        end else if (skip) begin
            skip <= 1'b0;
        end else if (count == HALF - 1) begin
            CDIVX <= !CDIVX;
            count <= 0;
        end else begin
            count <= count + 1;
        end
    end

endmodule
