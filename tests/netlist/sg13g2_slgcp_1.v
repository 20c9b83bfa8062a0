// ===========================================================================
// sg13g2_slgcp_1.v  Clock gate with scan enable for netlist simulation
// ===========================================================================

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
