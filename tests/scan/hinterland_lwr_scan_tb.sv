`timescale 1ns/1ps

module hinterland_lwr_scan_tb;

  // CONSTANTS
  localparam int MAX_CYCLES = 8192;

  // DEVICE UNDER TEST
  // Shift mode: scan_mode and scan_en high, both resets asserted at the pins (scan mode holds
  // them inactive inside), and clk_smp running, which the root mux must keep from the flops.
  logic        clk_smp = 1'b0;
  wire         seq_chip_o;
  wire         clk_core_o;
  logic        scan_clk = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         clk_cfg_o;
  wire         reg_ack_o;
  wire         reg_err_o;
  wire  [31:0] reg_rdata_o;
  wire         rpt_valid_o;
  wire  [31:0] rpt_data_o;
  wire         rpt_last_o;
  wire         rpt_abort_o;

  hinterland_lwr dut (
    .clk_smp     (clk_smp),
    .adc_data_i  (12'd0),
    .seq_chip_o  (seq_chip_o),
    .clk_core_o  (clk_core_o),
    .rst_core_n  (1'b0),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk_cfg_o   (clk_cfg_o),
    .rst_cfg_n   (1'b0),
    .reg_req_i   (1'b0),
    .reg_we_i    (1'b0),
    .reg_addr_i  (12'd0),
    .reg_wdata_i (32'd0),
    .reg_ack_o   (reg_ack_o),
    .reg_err_o   (reg_err_o),
    .reg_rdata_o (reg_rdata_o),
    .rpt_valid_o (rpt_valid_o),
    .rpt_ready_i (1'b0),
    .rpt_data_o  (rpt_data_o),
    .rpt_last_o  (rpt_last_o),
    .rpt_abort_o (rpt_abort_o)
  );

  // CLOCKS
  always #2.5 clk_smp = ~clk_smp;
  always #20 scan_clk = ~scan_clk;

  // SHIFT
  // Before rising edge n of scan_clk: scan_out is recorded, as it stands after n edges, and
  // scan_in takes word n of the pattern, which that edge shifts in.
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      out_file;
  int         cycles;
  int         out;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL the bench needs +pattern=FILE +out=FILE +cycles=N (N <= %0d)",
               MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    for (int n = 0; n < cycles; n++) begin
      @(negedge scan_clk);
      $fwrite(out, "%02h\n", scan_out);
      scan_in = pattern[n];
    end
    $fclose(out);
    $display("SCAN SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
