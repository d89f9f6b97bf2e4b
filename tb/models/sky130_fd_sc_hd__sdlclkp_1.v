// ----------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_1.v   Scan clock gate, simulation model
// ----------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);

  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable_latch;

  // Transparent while CLK is low
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
