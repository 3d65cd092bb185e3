// Duplicate removal behind a record register, as the slices drive it, for out-of-context timing.
module removal_bench (
  input  wire             clock,
  input  wire [64*34-1:0] slice_records,
  input  wire             load,
  output wire [19:0]      best,
  output wire [19:0]      second,
  output wire             valid
);

  // SLICE OUTPUT REGISTERS
  reg [64*34-1:0] records;
  reg             records_valid;

  always @(posedge clock) begin
    if (load)
      records <= slice_records;
    records_valid <= load;
  end

  duplicate_removal removal (
    .clock(clock),
    .records(records),
    .records_valid(records_valid),
    .best(best),
    .second(second),
    .valid(valid));

endmodule
