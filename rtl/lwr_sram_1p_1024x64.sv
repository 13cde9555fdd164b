// Single-port 1024x64 SRAM with registered inputs and a registered read port.
module lwr_sram_1p_1024x64 (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic        req_i,
  input  logic        we_i,
  input  logic [9:0]  addr_i,
  input  logic [63:0] wdata_i,
  output logic [63:0] rdata_o,
  output logic        rvalid_o
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] dout;
  logic        input_clk;
  logic        rdata_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req_i;
      wen_q <= req_i & we_i;
      ren_q <= req_i & ~we_i;
    end
  end

  // The address and data registers load only with a request: their gate opens on req_i, and
  // while the record reset acts.
  lwr_clk_gate u_input_gate (
    .clk_i     (clk_i),
    .en_i      (req_i || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q  <= addr_i;
    wdata_q <= wdata_i;
  end

  // MACRO
  // MEN is held low in scan mode, when shifting moves the input registers.
  // The clock pin stays on the free clock: the macro's Liberty gives it no internal power while
  // MEN, WEN and REN are low, as they are between accesses.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (men_q & ~scan_mode_i),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      read_q   <= 1'b0;
      rvalid_o <= 1'b0;
    end else begin
      read_q   <= ren_q;
      rvalid_o <= read_q;
    end
  end

  // The read data register loads in the cycle after a read: its gate opens on read_q, and while
  // the record reset acts.
  lwr_clk_gate u_rdata_gate (
    .clk_i     (clk_i),
    .en_i      (read_q || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_o <= dout;
  end

endmodule
