// Two-port 1024x32 SRAM, port A reading and port B writing, with registered inputs and outputs.
module lwr_sram_2p_1024x32 (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic        rd_req_i,
  input  logic [9:0]  rd_addr_i,
  output logic [31:0] rd_data_o,
  output logic        rd_valid_o,
  input  logic        wr_req_i,
  input  logic [9:0]  wr_addr_i,
  input  logic [31:0] wr_data_i
);

  logic        rd_q;
  logic [9:0]  rd_addr_q;
  logic        wr_q;
  logic [9:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        read_q;
  logic [31:0] dout;
  logic        rd_input_clk;
  logic        wr_input_clk;
  logic        rd_data_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      rd_q <= 1'b0;
      wr_q <= 1'b0;
    end else begin
      rd_q <= rd_req_i;
      wr_q <= wr_req_i;
    end
  end

  // Each port's address and data registers load only with a request of that port: the read
  // gate opens on rd_req_i, the write gate on wr_req_i, and both while the record reset acts.
  lwr_clk_gate u_rd_input_gate (
    .clk_i     (clk_i),
    .en_i      (rd_req_i || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (rd_input_clk)
  );

  lwr_clk_gate u_wr_input_gate (
    .clk_i     (clk_i),
    .en_i      (wr_req_i || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (wr_input_clk)
  );

  always_ff @(posedge rd_input_clk) begin
    rd_addr_q <= rd_addr_i;
  end

  always_ff @(posedge wr_input_clk) begin
    wr_addr_q <= wr_addr_i;
    wr_data_q <= wr_data_i;
  end

  // MACRO
  // MEN is held low in scan mode, when shifting moves the input registers.
  // The clock pins stay on the free clock: the macro's Liberty gives each no internal power while
  // its port's MEN, WEN and REN are low, as they are between accesses.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (rd_q & ~scan_mode_i),
    .A_WEN       (1'b0),
    .A_REN       (rd_q),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_i),
    .B_MEN       (wr_q & ~scan_mode_i),
    .B_WEN       (wr_q),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      read_q     <= 1'b0;
      rd_valid_o <= 1'b0;
    end else begin
      read_q     <= rd_q;
      rd_valid_o <= read_q;
    end
  end

  // The read data register loads in the cycle after a read: its gate opens on read_q, and while
  // the record reset acts.
  lwr_clk_gate u_rd_data_gate (
    .clk_i     (clk_i),
    .en_i      (read_q || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data_o <= dout;
  end

endmodule
