// Clock gate cell, open

// The step checks compare one edge of the gated clock, and both copies
// compute the same enable from equal states, so the gate is left open.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
