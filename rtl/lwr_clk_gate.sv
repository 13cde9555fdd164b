// Clock gate around the kit's latch-based gating cell.
module lwr_clk_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en_i),
    .SCE  (test_en_i),
    .CLK  (clk_i),
    .GCLK (gclk_o)
  );

endmodule
