// hinterland-lwr m-sequence waveform ranger, top level of units, memories and clocks.
module hinterland_lwr (
  // west edge
  input  logic        clk_smp,
  input  logic [11:0] adc_data_i,
  output logic        seq_chip_o,
  output logic        clk_core_o,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // east edge
  output logic        clk_cfg_o,
  input  logic        rst_cfg_n,
  input  logic        reg_req_i,
  input  logic        reg_we_i,
  input  logic [11:0] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic        reg_err_o,
  output logic [31:0] reg_rdata_o,
  output logic        rpt_valid_o,
  input  logic        rpt_ready_i,
  output logic [31:0] rpt_data_o,
  output logic        rpt_last_o,
  output logic        rpt_abort_o
);

  // CLOCKS AND RESETS
  logic clk_smp_tree;
  logic clk_core;
  logic clk_cfg;
  logic rst_cfg_sync_n;
  logic rst_record_n;

  // CONTROL
  logic                               run;
  logic                               running;
  logic [4:0]                         shift;
  logic [16*lwr_pkg::KERNEL_TAPS-1:0] kernel;
  logic [15:0]                        drops;
  logic [7:0]                         depth;
  logic [15:0]                        records;
  logic                               busy_acc;
  logic                               busy_corr;
  logic                               busy_deconv;
  logic                               busy_report;
  logic                               tbl_req;
  logic                               tbl_we;
  logic [9:0]                         tbl_addr;
  logic [31:0]                        tbl_wdata;
  logic                               tbl_done;
  logic [31:0]                        tbl_rdata;

  // ACQUISITION
  logic [23:0] pair;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [9:0]  word_addr;

  // ACCUMULATOR
  logic        acc_full;
  logic [15:0] acc_record;
  logic        acc_free;
  logic        gat_req;
  logic [9:0]  gat_addr;
  logic [31:0] gat_rdata;
  logic        gat_rvalid;
  logic        acc0_rd_req;
  logic [9:0]  acc0_rd_addr;
  logic [31:0] acc0_rd_data;
  logic        acc0_wr_req;
  logic        acc1_rd_req;
  logic [9:0]  acc1_rd_addr;
  logic [31:0] acc1_rd_data;
  logic        acc1_wr_req;
  logic [9:0]  acc_wr_addr;
  logic [31:0] acc_wr_data;

  // CORRELATOR
  logic        perm_req;
  logic        perm_we;
  logic [9:0]  perm_addr;
  logic [31:0] perm_wdata;
  logic [31:0] perm_rdata;
  logic        perm_rvalid;
  logic        xfa_req;
  logic        xfa_we;
  logic [9:0]  xfa_addr;
  logic [63:0] xfa_wdata;
  logic [63:0] xfa_rdata;
  logic        xfa_rvalid;
  logic        xfb_req;
  logic        xfb_we;
  logic [9:0]  xfb_addr;
  logic [63:0] xfb_wdata;
  logic [63:0] xfb_rdata;
  logic        xfb_rvalid;
  logic        corr_full;
  logic [15:0] corr_record;
  logic        corr_flag;
  logic        corr_free;
  logic        cw_req;
  logic [9:0]  cw_addr;
  logic [31:0] cw_data;

  // DECONVOLVER
  logic        corr_req;
  logic        corr_we;
  logic [9:0]  corr_addr;
  logic [31:0] corr_wdata;
  logic [31:0] corr_rdata;
  logic        corr_rvalid;
  logic        est0_req;
  logic        est0_we;
  logic [9:0]  est0_addr;
  logic [31:0] est0_wdata;
  logic [31:0] est0_rdata;
  logic        est0_rvalid;
  logic        est1_req;
  logic        est1_we;
  logic [9:0]  est1_addr;
  logic [31:0] est1_wdata;
  logic [31:0] est1_rdata;
  logic        est1_rvalid;

  // REPORT
  logic        est_full;
  logic [15:0] est_record;
  logic [1:0]  est_flags;
  logic        est_free;
  logic        er_req;
  logic [9:0]  er_addr;
  logic [31:0] er_rdata;
  logic        er_rvalid;

  // SCAN
  // Scan insertion connects the chains; scan_in is read only by the inserted scan flops.
  assign scan_out = '0;

  // CLOCKS
  lwr_clocks u_clocks (
    .clk_smp_i      (clk_smp),
    .scan_clk_i     (scan_clk),
    .scan_mode_i    (scan_mode),
    .clk_smp_o      (clk_smp_tree),
    .clk_core_o     (clk_core),
    .clk_cfg_o      (clk_cfg),
    .clk_core_fwd_o (clk_core_o),
    .clk_cfg_fwd_o  (clk_cfg_o)
  );

  // RESETS
  lwr_resets u_resets (
    .clk_core_i     (clk_core),
    .clk_cfg_i      (clk_cfg),
    .scan_mode_i    (scan_mode),
    .rst_core_n_i   (rst_core_n),
    .rst_cfg_n_i    (rst_cfg_n),
    .rst_cfg_n_o    (rst_cfg_sync_n),
    .rst_record_n_o (rst_record_n)
  );

  // ACQUISITION
  lwr_capture u_capture (
    .clk_smp_i  (clk_smp_tree),
    .clk_core_i (clk_core),
    .adc_data_i (adc_data_i),
    .pair_o     (pair)
  );

  lwr_sequence u_sequence (
    .clk_i        (clk_core),
    .rst_n_i      (rst_record_n),
    .run_i        (run),
    .seq_chip_o   (seq_chip_o),
    .running_o    (running),
    .word_valid_o (word_valid),
    .word_first_o (word_first),
    .word_last_o  (word_last),
    .word_addr_o  (word_addr)
  );

  // ACCUMULATOR
  lwr_accumulator u_accumulator (
    .clk_i          (clk_core),
    .rst_n_i        (rst_record_n),
    .scan_en_i      (scan_en),
    .running_i      (running),
    .word_valid_i   (word_valid),
    .word_first_i   (word_first),
    .word_last_i    (word_last),
    .word_addr_i    (word_addr),
    .pair_i         (pair),
    .acc_full_o     (acc_full),
    .acc_record_o   (acc_record),
    .acc_free_i     (acc_free),
    .gat_req_i      (gat_req),
    .gat_addr_i     (gat_addr),
    .gat_rdata_o    (gat_rdata),
    .gat_rvalid_o   (gat_rvalid),
    .drops_o        (drops),
    .busy_o         (busy_acc),
    .acc0_rd_req_o  (acc0_rd_req),
    .acc0_rd_addr_o (acc0_rd_addr),
    .acc0_rd_data_i (acc0_rd_data),
    .acc0_wr_req_o  (acc0_wr_req),
    .acc1_rd_req_o  (acc1_rd_req),
    .acc1_rd_addr_o (acc1_rd_addr),
    .acc1_rd_data_i (acc1_rd_data),
    .acc1_wr_req_o  (acc1_wr_req),
    .acc_wr_addr_o  (acc_wr_addr),
    .acc_wr_data_o  (acc_wr_data)
  );

  // The read valid of a bank is not used: the accumulator tags its own reads.
  lwr_sram_2p_1024x32 u_mem_acc0 (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .rd_req_i    (acc0_rd_req),
    .rd_addr_i   (acc0_rd_addr),
    .rd_data_o   (acc0_rd_data),
    .rd_valid_o  (),
    .wr_req_i    (acc0_wr_req),
    .wr_addr_i   (acc_wr_addr),
    .wr_data_i   (acc_wr_data)
  );

  lwr_sram_2p_1024x32 u_mem_acc1 (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .rd_req_i    (acc1_rd_req),
    .rd_addr_i   (acc1_rd_addr),
    .rd_data_o   (acc1_rd_data),
    .rd_valid_o  (),
    .wr_req_i    (acc1_wr_req),
    .wr_addr_i   (acc_wr_addr),
    .wr_data_i   (acc_wr_data)
  );

  // CORRELATOR
  lwr_correlator u_correlator (
    .clk_i         (clk_core),
    .rst_n_i       (rst_record_n),
    .scan_en_i     (scan_en),
    .shift_i       (shift),
    .acc_full_i    (acc_full),
    .acc_record_i  (acc_record),
    .acc_free_o    (acc_free),
    .gat_req_o     (gat_req),
    .gat_addr_o    (gat_addr),
    .gat_rdata_i   (gat_rdata),
    .gat_rvalid_i  (gat_rvalid),
    .tbl_req_i     (tbl_req),
    .tbl_we_i      (tbl_we),
    .tbl_addr_i    (tbl_addr),
    .tbl_wdata_i   (tbl_wdata),
    .tbl_done_o    (tbl_done),
    .tbl_rdata_o   (tbl_rdata),
    .perm_req_o    (perm_req),
    .perm_we_o     (perm_we),
    .perm_addr_o   (perm_addr),
    .perm_wdata_o  (perm_wdata),
    .perm_rdata_i  (perm_rdata),
    .perm_rvalid_i (perm_rvalid),
    .xfa_req_o     (xfa_req),
    .xfa_we_o      (xfa_we),
    .xfa_addr_o    (xfa_addr),
    .xfa_wdata_o   (xfa_wdata),
    .xfa_rdata_i   (xfa_rdata),
    .xfa_rvalid_i  (xfa_rvalid),
    .xfb_req_o     (xfb_req),
    .xfb_we_o      (xfb_we),
    .xfb_addr_o    (xfb_addr),
    .xfb_wdata_o   (xfb_wdata),
    .xfb_rdata_i   (xfb_rdata),
    .xfb_rvalid_i  (xfb_rvalid),
    .corr_full_o   (corr_full),
    .corr_record_o (corr_record),
    .corr_flag_o   (corr_flag),
    .corr_free_i   (corr_free),
    .cw_req_o      (cw_req),
    .cw_addr_o     (cw_addr),
    .cw_data_o     (cw_data),
    .busy_o        (busy_corr)
  );

  lwr_sram_1p_1024x32 u_mem_perm (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (perm_req),
    .we_i        (perm_we),
    .addr_i      (perm_addr),
    .wdata_i     (perm_wdata),
    .rdata_o     (perm_rdata),
    .rvalid_o    (perm_rvalid)
  );

  lwr_sram_1p_1024x64 u_mem_xfa (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (xfa_req),
    .we_i        (xfa_we),
    .addr_i      (xfa_addr),
    .wdata_i     (xfa_wdata),
    .rdata_o     (xfa_rdata),
    .rvalid_o    (xfa_rvalid)
  );

  lwr_sram_1p_1024x64 u_mem_xfb (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (xfb_req),
    .we_i        (xfb_we),
    .addr_i      (xfb_addr),
    .wdata_i     (xfb_wdata),
    .rdata_o     (xfb_rdata),
    .rvalid_o    (xfb_rvalid)
  );

  // DECONVOLVER
  lwr_deconvolver u_deconvolver (
    .clk_i         (clk_core),
    .rst_n_i       (rst_record_n),
    .scan_en_i     (scan_en),
    .kernel_i      (kernel),
    .corr_full_i   (corr_full),
    .corr_record_i (corr_record),
    .corr_flag_i   (corr_flag),
    .corr_free_o   (corr_free),
    .cw_req_i      (cw_req),
    .cw_addr_i     (cw_addr),
    .cw_data_i     (cw_data),
    .corr_req_o    (corr_req),
    .corr_we_o     (corr_we),
    .corr_addr_o   (corr_addr),
    .corr_wdata_o  (corr_wdata),
    .corr_rdata_i  (corr_rdata),
    .corr_rvalid_i (corr_rvalid),
    .est0_req_o    (est0_req),
    .est0_we_o     (est0_we),
    .est0_addr_o   (est0_addr),
    .est0_wdata_o  (est0_wdata),
    .est0_rdata_i  (est0_rdata),
    .est0_rvalid_i (est0_rvalid),
    .est1_req_o    (est1_req),
    .est1_we_o     (est1_we),
    .est1_addr_o   (est1_addr),
    .est1_wdata_o  (est1_wdata),
    .est1_rdata_i  (est1_rdata),
    .est1_rvalid_i (est1_rvalid),
    .est_full_o    (est_full),
    .est_record_o  (est_record),
    .est_flags_o   (est_flags),
    .est_free_i    (est_free),
    .er_req_i      (er_req),
    .er_addr_i     (er_addr),
    .er_rdata_o    (er_rdata),
    .er_rvalid_o   (er_rvalid),
    .busy_o        (busy_deconv),
    .depth_o       (depth)
  );

  lwr_sram_1p_1024x32 u_mem_corr (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (corr_req),
    .we_i        (corr_we),
    .addr_i      (corr_addr),
    .wdata_i     (corr_wdata),
    .rdata_o     (corr_rdata),
    .rvalid_o    (corr_rvalid)
  );

  lwr_sram_1p_1024x32 u_mem_est0 (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (est0_req),
    .we_i        (est0_we),
    .addr_i      (est0_addr),
    .wdata_i     (est0_wdata),
    .rdata_o     (est0_rdata),
    .rvalid_o    (est0_rvalid)
  );

  lwr_sram_1p_1024x32 u_mem_est1 (
    .clk_i       (clk_core),
    .rst_n_i     (rst_record_n),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .req_i       (est1_req),
    .we_i        (est1_we),
    .addr_i      (est1_addr),
    .wdata_i     (est1_wdata),
    .rdata_o     (est1_rdata),
    .rvalid_o    (est1_rvalid)
  );

  // REPORT
  lwr_report u_report (
    .clk_core_i   (clk_core),
    .rst_core_n_i (rst_record_n),
    .clk_cfg_i    (clk_cfg),
    .rst_cfg_n_i  (rst_cfg_sync_n),
    .scan_en_i    (scan_en),
    .est_full_i   (est_full),
    .est_record_i (est_record),
    .est_flags_i  (est_flags),
    .shift_i      (shift),
    .est_free_o   (est_free),
    .er_req_o     (er_req),
    .er_addr_o    (er_addr),
    .er_rdata_i   (er_rdata),
    .er_rvalid_i  (er_rvalid),
    .rpt_valid_o  (rpt_valid_o),
    .rpt_ready_i  (rpt_ready_i),
    .rpt_data_o   (rpt_data_o),
    .rpt_last_o   (rpt_last_o),
    .rpt_abort_o  (rpt_abort_o),
    .records_o    (records),
    .busy_o       (busy_report)
  );

  // REGISTERS
  lwr_regs u_regs (
    .clk_cfg_i    (clk_cfg),
    .rst_cfg_n_i  (rst_cfg_sync_n),
    .clk_core_i   (clk_core),
    .rst_core_n_i (rst_record_n),
    .scan_en_i    (scan_en),
    .reg_req_i    (reg_req_i),
    .reg_we_i     (reg_we_i),
    .reg_addr_i   (reg_addr_i),
    .reg_wdata_i  (reg_wdata_i),
    .reg_ack_o    (reg_ack_o),
    .reg_err_o    (reg_err_o),
    .reg_rdata_o  (reg_rdata_o),
    .run_o        (run),
    .shift_o      (shift),
    .kernel_o     (kernel),
    .running_i    (running),
    .busy_i       ({busy_report, busy_deconv, busy_corr, busy_acc}),
    .drops_i      (drops),
    .depth_i      (depth),
    .records_i    (records),
    .tbl_req_o    (tbl_req),
    .tbl_we_o     (tbl_we),
    .tbl_addr_o   (tbl_addr),
    .tbl_wdata_o  (tbl_wdata),
    .tbl_done_i   (tbl_done),
    .tbl_rdata_i  (tbl_rdata)
  );

endmodule
