// Own behavioural model of the kit's clock gate sg13g2_slgcp_1 for the scan flush.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  // The Liberty functions leave this cell out: a latch open while CLK is low, then an AND.
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
