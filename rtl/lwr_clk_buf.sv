// Clock buffer around a kit cell, a fixed point for a forwarded clock.
module lwr_clk_buf (
  input  logic clk_i,
  output logic clk_o
);

  sg13g2_buf_4 u_cell (
    .A (clk_i),
    .X (clk_o)
  );

endmodule
