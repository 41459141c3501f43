// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  zero-delay clock gate with test enable
// -----------------------------------------------------------------------------

// Liberty gives this cell a statetable, which read_liberty does not convert.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
