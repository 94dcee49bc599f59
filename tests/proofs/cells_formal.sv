// Kit clock gate for the proofs, with the clock passed unchanged.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
