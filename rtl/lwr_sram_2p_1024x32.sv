// Two-port 1024x32 SRAM, port A reading and port B writing, with registered inputs and outputs.
module lwr_sram_2p_1024x32 (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_mode_i,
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

  always_ff @(posedge clk_i) begin
    rd_addr_q <= rd_addr_i;
    wr_addr_q <= wr_addr_i;
    wr_data_q <= wr_data_i;
  end

  // MACRO
  // MEN is held low in scan mode, when shifting moves the input registers.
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

  always_ff @(posedge clk_i) begin
    if (read_q) begin
      rd_data_o <= dout;
    end
  end

endmodule
