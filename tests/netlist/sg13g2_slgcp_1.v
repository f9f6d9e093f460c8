// Clock gate model for netlist simulation

// The Liberty view describes this cell by a state table, which the cell
// models read from Liberty leave out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
