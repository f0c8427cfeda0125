// Clock gate cell taken as transparent, for the proofs whose units have no
// gate on the core clock and read nothing from a gated domain
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
