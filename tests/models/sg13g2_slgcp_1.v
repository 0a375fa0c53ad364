// =============================================================================
// sg13g2_slgcp_1.v
// Behavioural model of the kit's scan clock gate
// =============================================================================

// The latch is transparent while CLK is low, so the enable is taken at the
// rising edge and held through the high phase.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
