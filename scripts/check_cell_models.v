// Clock gate models

// Read from Liberty, the integrated clock gates have no function, so their models are
// written here. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable_q;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable_q;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_q = GATE;
    end
  end

  assign GCLK = CLK & enable_q;
endmodule
