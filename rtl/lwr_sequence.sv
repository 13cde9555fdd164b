// m-sequence generator, chip output, chip and period counters and record framing.
module lwr_sequence (
  input  logic       clk_i,
  input  logic       rst_n_i,
  input  logic       run_i,
  output logic       seq_chip_o,
  output logic       running_o,
  output logic       word_valid_o,
  output logic       word_first_o,
  output logic       word_last_o,
  output logic [9:0] word_addr_o
);

  logic       active;
  logic       sending;
  logic [9:0] lfsr;
  logic [9:0] chip;
  logic       chip_end;
  logic       lead;
  logic [3:0] period;

  // RUN
  // The chip pin follows run_i at the next edge, so clearing RUN stops the sequence at once;
  // active lags by one cycle and holds the state at chip 0 of the lead-in period while stopped.
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      active <= 1'b0;
    end else begin
      active <= run_i;
    end
  end

  assign sending = active & run_i;
  assign running_o = active;

  // LFSR
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      lfsr <= 10'h3FF;
    end else if (!active) begin
      lfsr <= 10'h3FF;
    end else begin
      lfsr <= {lfsr[8:0], lfsr[9] ^ lfsr[2]};
    end
  end

  // CHIP AND PERIOD COUNTERS
  assign chip_end = (chip == 10'(lwr_pkg::CHIPS - 1));

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      chip   <= '0;
      lead   <= 1'b1;
      period <= '0;
    end else if (!active) begin
      chip   <= '0;
      lead   <= 1'b1;
      period <= '0;
    end else if (chip_end) begin
      chip   <= '0;
      lead   <= 1'b0;
      period <= lead ? period : period + 4'd1;
    end else begin
      chip   <= chip + 10'd1;
    end
  end

  // CHIP PIN
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      seq_chip_o <= 1'b0;
    end else begin
      seq_chip_o <= sending & lfsr[9];
    end
  end

  // ACCUMULATOR WORDS
  // A word is issued in the cycle before its chip reaches the pin; the accumulator reads it
  // then and meets the chip's sample pair three cycles later.
  assign word_valid_o = sending & ~lead;
  assign word_first_o = (period == 4'd0);
  assign word_last_o  = (period == 4'(lwr_pkg::PERIODS - 1)) & chip_end;
  assign word_addr_o  = chip;

endmodule
