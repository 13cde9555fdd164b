// Clock multiplexer around a kit cell, selecting clk1_i when sel_i is 1.
module lwr_clk_mux (
  input  logic clk0_i,
  input  logic clk1_i,
  input  logic sel_i,
  output logic clk_o
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk0_i),
    .A1 (clk1_i),
    .S  (sel_i),
    .X  (clk_o)
  );

endmodule
