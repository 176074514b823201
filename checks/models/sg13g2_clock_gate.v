// Clock gate models for gate-level simulation

// The Liberty views describe these cells by a state table, which the cell
// models written from Liberty leave out.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or GATE)
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
