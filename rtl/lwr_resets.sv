// Reset synchronisers and the clk_core record reset.
module lwr_resets (
  input  logic clk_core_i,
  input  logic clk_cfg_i,
  input  logic scan_mode_i,
  input  logic rst_core_n_i,
  input  logic rst_cfg_n_i,
  output logic rst_cfg_n_o,
  output logic rst_record_n_o
);

  logic core_n;
  logic cfg_copy_n;

  // SYNCHRONISERS
  lwr_reset_sync u_sync_core (
    .clk_i       (clk_core_i),
    .rst_n_i     (rst_core_n_i),
    .scan_mode_i (scan_mode_i),
    .rst_n_o     (core_n)
  );

  lwr_reset_sync u_sync_cfg (
    .clk_i       (clk_cfg_i),
    .rst_n_i     (rst_cfg_n_i),
    .scan_mode_i (scan_mode_i),
    .rst_n_o     (rst_cfg_n_o)
  );

  // CLK_CORE COPY OF THE CFG RESET
  always_ff @(posedge clk_core_i) begin
    cfg_copy_n <= rst_cfg_n_o;
  end

  // RECORD RESET
  // The copy is a scan flop, so scan mode holds its share inactive too.
  assign rst_record_n_o = core_n & (cfg_copy_n | scan_mode_i);

endmodule
