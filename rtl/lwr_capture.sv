// ADC sample registers at the west pins and the chip-aligned sample pair.
module lwr_capture (
  input  logic        clk_smp_i,
  input  logic        clk_core_i,
  input  logic [11:0] adc_data_i,
  output logic [23:0] pair_o
);

  logic [11:0] sample_pin;
  logic [11:0] sample_even;
  logic [11:0] sample_odd;

  // CLK_SMP SAMPLES
  // sample_pin holds the sample of the last clk_smp edge; sample_even keeps the one taken at a
  // clk_core edge until the next clk_core edge.
  always_ff @(posedge clk_smp_i) begin
    sample_pin  <= adc_data_i;
    sample_even <= sample_pin;
  end

  // PAIR
  // A chip is shown on seq_chip_o from a clk_core edge, so its phase 0 is taken at the clk_smp
  // edge between two clk_core edges and its phase 1 at the next clk_core edge.
  always_ff @(posedge clk_core_i) begin
    sample_odd <= sample_pin;
    pair_o     <= {sample_even, sample_odd};
  end

endmodule
