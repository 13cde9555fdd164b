// Clock root: scan clock mux, phase counter, dividing clock gates and forwarded clocks.
module lwr_clocks (
  input  logic clk_smp_i,
  input  logic scan_clk_i,
  input  logic scan_mode_i,
  output logic clk_smp_o,
  output logic clk_core_o,
  output logic clk_cfg_o,
  output logic clk_core_fwd_o,
  output logic clk_cfg_fwd_o
);

  logic       clk_root;
  logic [1:0] phase;
  logic       cfg_en;

  // ROOT
  lwr_clk_mux u_mux (
    .clk0_i (clk_smp_i),
    .clk1_i (scan_clk_i),
    .sel_i  (scan_mode_i),
    .clk_o  (clk_root)
  );

  // CLK_SMP BRANCH
  lwr_clk_gate u_gate_smp (
    .clk_i     (clk_root),
    .en_i      (1'b1),
    .test_en_i (scan_mode_i),
    .gclk_o    (clk_smp_o)
  );

  // PHASE COUNTER
  // No reset: the counter runs through all four states from any power-up state. Its registers
  // are clk_smp sinks.
  always_ff @(posedge clk_smp_o) begin
    phase <= phase + 2'd1;
  end

  // The gate latches sample their enables while clk_root is low, so a pulse passes when the
  // count before its edge is odd (clk_core) or 3 (clk_cfg): every clk_cfg edge is a clk_core edge.
  assign cfg_en = phase[1] & phase[0];

  // DIVIDING GATES

  lwr_clk_gate u_gate_core (
    .clk_i     (clk_root),
    .en_i      (phase[0]),
    .test_en_i (scan_mode_i),
    .gclk_o    (clk_core_o)
  );

  lwr_clk_gate u_gate_cfg (
    .clk_i     (clk_root),
    .en_i      (cfg_en),
    .test_en_i (scan_mode_i),
    .gclk_o    (clk_cfg_o)
  );

  // FORWARDED CLOCKS
  lwr_clk_buf u_fwd_core (
    .clk_i (clk_core_o),
    .clk_o (clk_core_fwd_o)
  );

  lwr_clk_buf u_fwd_cfg (
    .clk_i (clk_cfg_o),
    .clk_o (clk_cfg_fwd_o)
  );

endmodule
