// Picks our edge pads for the five neighbor transmit lanes.
module border_select (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [239:0] pads,     // own vector, M1 at bits 0-63 up to M5 at bits 224-239
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [49:0]  payload   // tx lane k at [10*k +: 10]
);

  // LOWER EDGE IN THE U LAYOUT
  assign payload[13:0]  = pads[13:0];      // M1 0-13
  assign payload[23:14] = pads[73:64];     // M2 0-9
  assign payload[27:24] = pads[195:192];   // M4 0-3
  assign payload[29:28] = pads[225:224];   // M5 0-1

  // UPPER EDGE IN THE D LAYOUT
  assign payload[39:30] = pads[63:54];     // M1 54-63
  assign payload[45:40] = pads[127:122];   // M2 58-63
  assign payload[48:46] = pads[223:221];   // M4 29-31
  assign payload[49]    = pads[239];       // M5 15

endmodule
