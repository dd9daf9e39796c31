// Clock gate cells of the PDK for simulation with Liberty-derived cell models

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input  CLK;
  input  GATE;
  output GCLK;

  reg enable_latch;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
