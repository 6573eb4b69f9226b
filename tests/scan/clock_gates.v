// ============================================================================
// clock_gates.v : clock gate models that Liberty leaves out
// ============================================================================

// The kit's Liberty gives the latch of these cells no function, so Yosys
// writes no model for them. These follow the kit's own cell description: a
// latch open while CLK is low, and an AND on the clock.

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
