// Kit cells of the RTL, as their Liberty functions give them
module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input wire GATE, input wire SCE, input wire CLK, output wire GCLK);
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
