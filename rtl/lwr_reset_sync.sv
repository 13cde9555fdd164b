// Two-stage reset synchroniser that asserts and releases on clock edges.
module lwr_reset_sync (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic scan_mode_i,
  output logic rst_n_o
);

  logic stage1_n;
  logic stage2_n;

  // SYNCHRONISER
  always_ff @(posedge clk_i) begin
    stage1_n <= rst_n_i;
    stage2_n <= stage1_n;
  end

  // scan mode holds the reset inactive
  assign rst_n_o = stage2_n | scan_mode_i;

endmodule
