// Internal probes of the bench hinterland_lwr_tb, for the project check make bench-probes.
// Sign-off's benches stay at the ports (its design check refuses a bench that reaches inside the
// design, and its mutant check simulates the RTL flattened), so this file is not in design.json:
// tests/probes/run.py builds it beside the bench and binds it into the bench's top.
//
// Shift mode: every clock gate must pulse at every scan_clk rising edge (specification, Test
// mode). Closing: every clock gate below the clock root must block some edges of its root clock
// in functional mode, at least those at which its latched enable is low. Memories: each SRAM's read and write enables, counted at the macro pins, must match
// the access schedule of the specification (Memories, Access schedule) for every pass of its
// unit, and no single-port macro may see REN and WEN high together.
module hinterland_lwr_probes (
  input logic scan_clk,
  input logic scan_mode,
  input logic scan_en
);

  localparam int TAPS = lwr_pkg::KERNEL_TAPS;
  localparam int CHIPS = lwr_pkg::CHIPS;
  localparam int WORDS = lwr_pkg::WORDS;
  localparam int PERIODS = lwr_pkg::PERIODS;
  localparam int ITERATIONS = lwr_pkg::ITERATIONS;
  localparam int PREROLL = TAPS / 2;

  // ACCESS SCHEDULE (specification, Memories, Access schedule)
  localparam int ACC_FILL_READS = (PERIODS - 1) * CHIPS;
  localparam int ACC_FILL_WRITES = PERIODS * CHIPS;
  localparam int ACC_GATHER_READS = WORDS;
  localparam int PERM_READS = WORDS + CHIPS;
  localparam int XFA_READS = 5 * WORDS + CHIPS;
  localparam int XFA_WRITES = 6 * WORDS;
  localparam int XFB_READS = 5 * WORDS;
  localparam int XFB_WRITES = 5 * WORDS;
  localparam int CORR_WRITES = CHIPS;
  localparam int ITERATION_READS = PREROLL + 2 * CHIPS;
  localparam int CORR_READS = PREROLL + (ITERATIONS + 1) * CHIPS;
  localparam int EST0_READS = 2 * ITERATION_READS;
  localparam int EST0_WRITES = 3 * CHIPS;
  localparam int EST1_READS = 3 * ITERATION_READS;
  localparam int EST1_WRITES = 3 * CHIPS;
  localparam int REPORT_READS = CHIPS;

  function automatic void fail(string reason);
    $display("BENCH FAIL at %0.1f ns: PROBE %s", $realtime, reason);
    $finish;
  endfunction

  function automatic void expect_count(string what, int count, int figure);
    if (count != figure) fail($sformatf("%s: %0d, the specification gives %0d", what, count, figure));
  endfunction

  // CLOCK GATES IN SHIFT MODE
  // The dividing gates and the unit gates, in the order of the RTL: u_clocks, u_correlator,
  // u_deconvolver, u_report, u_regs (control, shift, one per kernel tap); then the bank gates in
  // the order of the top level's units.
  localparam int BANK_GATES = 45;
  localparam int GATES = 8 + TAPS + BANK_GATES;

  logic        shifting;
  int          scan_edges = 0;
  int          gate_edges [GATES];
  string       gate_names [GATES];
  int          shift_windows = 0;
  int          shift_edges_total = 0;

  assign shifting = scan_mode && scan_en;

  initial begin
    gate_names[0] = "u_clocks.u_gate_smp";
    gate_names[1] = "u_clocks.u_gate_core";
    gate_names[2] = "u_clocks.u_gate_cfg";
    gate_names[3] = "u_correlator.u_clk_gate";
    gate_names[4] = "u_deconvolver.u_clk_gate";
    gate_names[5] = "u_report.u_core_gate";
    gate_names[6] = "u_regs.u_ctrl_gate";
    gate_names[7] = "u_regs.u_shift_gate";
    for (int t = 0; t < TAPS; t++) gate_names[8 + t] = $sformatf("u_regs.g_kernel[%0d].u_kernel_gate", t);
    gate_names[8 + TAPS + 0] = "u_accumulator.u_swap_gate";
    gate_names[8 + TAPS + 1] = "u_accumulator.u_drops_gate";
    gate_names[8 + TAPS + 2] = "u_accumulator.u_record_gate";
    gate_names[8 + TAPS + 3] = "u_mem_acc0.u_rd_input_gate";
    gate_names[8 + TAPS + 4] = "u_mem_acc0.u_wr_input_gate";
    gate_names[8 + TAPS + 5] = "u_mem_acc0.u_rd_data_gate";
    gate_names[8 + TAPS + 6] = "u_mem_acc1.u_rd_input_gate";
    gate_names[8 + TAPS + 7] = "u_mem_acc1.u_wr_input_gate";
    gate_names[8 + TAPS + 8] = "u_mem_acc1.u_rd_data_gate";
    gate_names[8 + TAPS + 9] = "u_correlator.u_count_gate";
    gate_names[8 + TAPS + 10] = "u_correlator.u_record_gate";
    gate_names[8 + TAPS + 11] = "u_correlator.u_corr_record_gate";
    gate_names[8 + TAPS + 12] = "u_correlator.u_table_gate";
    gate_names[8 + TAPS + 13] = "u_correlator.u_index_gate";
    gate_names[8 + TAPS + 14] = "u_correlator.u_gather_gate";
    gate_names[8 + TAPS + 15] = "u_correlator.u_operand_gate";
    gate_names[8 + TAPS + 16] = "u_correlator.u_butterfly_gate";
    gate_names[8 + TAPS + 17] = "u_correlator.u_negated_gate";
    gate_names[8 + TAPS + 18] = "u_mem_perm.u_input_gate";
    gate_names[8 + TAPS + 19] = "u_mem_perm.u_rdata_gate";
    gate_names[8 + TAPS + 20] = "u_mem_xfa.u_input_gate";
    gate_names[8 + TAPS + 21] = "u_mem_xfa.u_rdata_gate";
    gate_names[8 + TAPS + 22] = "u_mem_xfb.u_input_gate";
    gate_names[8 + TAPS + 23] = "u_mem_xfb.u_rdata_gate";
    gate_names[8 + TAPS + 24] = "u_deconvolver.u_record_gate";
    gate_names[8 + TAPS + 25] = "u_deconvolver.u_cycle_gate";
    gate_names[8 + TAPS + 26] = "u_deconvolver.u_est_record_gate";
    gate_names[8 + TAPS + 27] = "u_deconvolver.u_depth_gate";
    gate_names[8 + TAPS + 28] = "u_deconvolver.u_window_high_gate";
    gate_names[8 + TAPS + 29] = "u_deconvolver.u_ratio_saved_gate";
    gate_names[8 + TAPS + 30] = "u_deconvolver.u_product_high_gate";
    gate_names[8 + TAPS + 31] = "u_deconvolver.u_estimate_hold_gate";
    gate_names[8 + TAPS + 32] = "u_mem_corr.u_input_gate";
    gate_names[8 + TAPS + 33] = "u_mem_corr.u_rdata_gate";
    gate_names[8 + TAPS + 34] = "u_mem_est0.u_input_gate";
    gate_names[8 + TAPS + 35] = "u_mem_est0.u_rdata_gate";
    gate_names[8 + TAPS + 36] = "u_mem_est1.u_input_gate";
    gate_names[8 + TAPS + 37] = "u_mem_est1.u_rdata_gate";
    gate_names[8 + TAPS + 38] = "u_report.u_addr_gate";
    gate_names[8 + TAPS + 39] = "u_report.u_fifo0_gate";
    gate_names[8 + TAPS + 40] = "u_report.u_fifo1_gate";
    gate_names[8 + TAPS + 41] = "u_report.u_fifo2_gate";
    gate_names[8 + TAPS + 42] = "u_report.u_fifo3_gate";
    gate_names[8 + TAPS + 43] = "u_report.u_out_gate";
    gate_names[8 + TAPS + 44] = "u_regs.u_table_rdata_gate";
    for (int g = 0; g < GATES; g++) gate_edges[g] = 0;
  end

  always @(posedge scan_clk) if (shifting) scan_edges++;
  always @(posedge hinterland_lwr_tb.dut.u_clocks.u_gate_smp.gclk_o) if (shifting) gate_edges[0]++;
  always @(posedge hinterland_lwr_tb.dut.u_clocks.u_gate_core.gclk_o) if (shifting) gate_edges[1]++;
  always @(posedge hinterland_lwr_tb.dut.u_clocks.u_gate_cfg.gclk_o) if (shifting) gate_edges[2]++;
  always @(posedge hinterland_lwr_tb.dut.u_correlator.u_clk_gate.gclk_o) if (shifting) gate_edges[3]++;
  always @(posedge hinterland_lwr_tb.dut.u_deconvolver.u_clk_gate.gclk_o) if (shifting) gate_edges[4]++;
  always @(posedge hinterland_lwr_tb.dut.u_report.u_core_gate.gclk_o) if (shifting) gate_edges[5]++;
  always @(posedge hinterland_lwr_tb.dut.u_regs.u_ctrl_gate.gclk_o) if (shifting) gate_edges[6]++;
  always @(posedge hinterland_lwr_tb.dut.u_regs.u_shift_gate.gclk_o) if (shifting) gate_edges[7]++;

  for (genvar t = 0; t < TAPS; t++) begin : g_kernel_gate
    always @(posedge hinterland_lwr_tb.dut.u_regs.g_kernel[t].u_kernel_gate.gclk_o) begin
      if (shifting) gate_edges[8 + t]++;
    end
  end

`define LWR_SHIFT_PROBE(G, GATE) \
  always @(posedge hinterland_lwr_tb.dut.GATE.gclk_o) if (shifting) gate_edges[G]++;

  `LWR_SHIFT_PROBE(8 + TAPS + 0, u_accumulator.u_swap_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 1, u_accumulator.u_drops_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 2, u_accumulator.u_record_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 3, u_mem_acc0.u_rd_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 4, u_mem_acc0.u_wr_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 5, u_mem_acc0.u_rd_data_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 6, u_mem_acc1.u_rd_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 7, u_mem_acc1.u_wr_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 8, u_mem_acc1.u_rd_data_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 9, u_correlator.u_count_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 10, u_correlator.u_record_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 11, u_correlator.u_corr_record_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 12, u_correlator.u_table_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 13, u_correlator.u_index_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 14, u_correlator.u_gather_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 15, u_correlator.u_operand_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 16, u_correlator.u_butterfly_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 17, u_correlator.u_negated_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 18, u_mem_perm.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 19, u_mem_perm.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 20, u_mem_xfa.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 21, u_mem_xfa.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 22, u_mem_xfb.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 23, u_mem_xfb.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 24, u_deconvolver.u_record_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 25, u_deconvolver.u_cycle_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 26, u_deconvolver.u_est_record_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 27, u_deconvolver.u_depth_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 28, u_deconvolver.u_window_high_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 29, u_deconvolver.u_ratio_saved_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 30, u_deconvolver.u_product_high_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 31, u_deconvolver.u_estimate_hold_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 32, u_mem_corr.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 33, u_mem_corr.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 34, u_mem_est0.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 35, u_mem_est0.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 36, u_mem_est1.u_input_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 37, u_mem_est1.u_rdata_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 38, u_report.u_addr_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 39, u_report.u_fifo0_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 40, u_report.u_fifo1_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 41, u_report.u_fifo2_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 42, u_report.u_fifo3_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 43, u_report.u_out_gate)
  `LWR_SHIFT_PROBE(8 + TAPS + 44, u_regs.u_table_rdata_gate)

`undef LWR_SHIFT_PROBE

  // At the end of a shift window every gate has pulsed once for each scan_clk rising edge.
  always @(negedge shifting) begin
    for (int g = 0; g < GATES; g++) begin
      $display("PROBE gate %s: %0d pulses at %0d scan_clk rising edges in shift mode", gate_names[g],
               gate_edges[g], scan_edges);
      if (gate_edges[g] != scan_edges)
        fail($sformatf("clock gate %s pulsed %0d times at %0d scan_clk rising edges in shift mode",
                       gate_names[g], gate_edges[g], scan_edges));
      gate_edges[g] = 0;
    end
    shift_windows++;
    shift_edges_total += scan_edges;
    scan_edges = 0;
  end

  // CLOSING IN FUNCTIONAL MODE
  // Every gate below the clock root (index 3 on): the rising edges of its clock input outside
  // scan mode, the rising edges of its output, and the input edges at which its enable was low
  // (sampled at the falling edge before the edge). Edges blocked = input edges - output edges.
  // A bank gate must also open only when its bank loads (specification, Clocks): at each falling
  // edge of its clock input outside scan mode, an enable that is high while the bank's load
  // condition, as the RTL names it, is false and the domain's reset is inactive is counted as an
  // opening without a load. The unit gates have no such condition here (1'b1).
`define LWR_DUT hinterland_lwr_tb.dut
  longint close_edges [GATES];
  longint close_pulses [GATES];
  longint close_low [GATES];
  longint close_unloaded [GATES];
  bit     close_low_next [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      close_edges[g] = 0;
      close_pulses[g] = 0;
      close_low[g] = 0;
      close_unloaded[g] = 0;
      close_low_next[g] = 1'b0;
    end
  end

`define LWR_CLOSE_PROBE(G, GATE, LOAD, RESET_N) \
  always @(posedge `LWR_DUT.GATE.clk_i) begin \
    if (!scan_mode) begin \
      close_edges[G]++; \
      if (close_low_next[G]) close_low[G]++; \
    end \
  end \
  always @(posedge `LWR_DUT.GATE.gclk_o) if (!scan_mode) close_pulses[G]++; \
  always @(negedge `LWR_DUT.GATE.clk_i) begin \
    close_low_next[G] = !`LWR_DUT.GATE.en_i; \
    if (!scan_mode && `LWR_DUT.GATE.en_i && !(LOAD) && (RESET_N)) close_unloaded[G]++; \
  end

  `LWR_CLOSE_PROBE(3, u_correlator.u_clk_gate, 1'b1, 1'b1)
  `LWR_CLOSE_PROBE(4, u_deconvolver.u_clk_gate, 1'b1, 1'b1)
  `LWR_CLOSE_PROBE(5, u_report.u_core_gate, 1'b1, 1'b1)
  `LWR_CLOSE_PROBE(6, u_regs.u_ctrl_gate, 1'b1, 1'b1)
  `LWR_CLOSE_PROBE(7, u_regs.u_shift_gate, 1'b1, 1'b1)
  for (genvar t = 0; t < TAPS; t++) begin : g_kernel_close
    `LWR_CLOSE_PROBE(8 + t, u_regs.g_kernel[t].u_kernel_gate, 1'b1, 1'b1)
  end
  `LWR_CLOSE_PROBE(8 + TAPS + 0, u_accumulator.u_swap_gate, `LWR_DUT.u_accumulator.swap, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 1, u_accumulator.u_drops_gate, `LWR_DUT.u_accumulator.drop, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 2, u_accumulator.u_record_gate, !`LWR_DUT.u_accumulator.running_i || `LWR_DUT.u_accumulator.record_end, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 3, u_mem_acc0.u_rd_input_gate, `LWR_DUT.u_mem_acc0.rd_req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 4, u_mem_acc0.u_wr_input_gate, `LWR_DUT.u_mem_acc0.wr_req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 5, u_mem_acc0.u_rd_data_gate, `LWR_DUT.u_mem_acc0.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 6, u_mem_acc1.u_rd_input_gate, `LWR_DUT.u_mem_acc1.rd_req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 7, u_mem_acc1.u_wr_input_gate, `LWR_DUT.u_mem_acc1.wr_req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 8, u_mem_acc1.u_rd_data_gate, `LWR_DUT.u_mem_acc1.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 9, u_correlator.u_count_gate, `LWR_DUT.u_correlator.start || `LWR_DUT.u_correlator.counting, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 10, u_correlator.u_record_gate, `LWR_DUT.u_correlator.start, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 11, u_correlator.u_corr_record_gate, `LWR_DUT.u_correlator.out_end, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 12, u_correlator.u_table_gate, `LWR_DUT.u_correlator.perm_rvalid_i && `LWR_DUT.u_correlator.table_pipe[2], `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 13, u_correlator.u_index_gate, `LWR_DUT.u_correlator.perm_rvalid_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 14, u_correlator.u_gather_gate, `LWR_DUT.u_correlator.gat_rvalid_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 15, u_correlator.u_operand_gate, `LWR_DUT.u_correlator.source_valid && `LWR_DUT.u_correlator.first_arrival, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 16, u_correlator.u_butterfly_gate, `LWR_DUT.u_correlator.source_valid && !`LWR_DUT.u_correlator.first_arrival, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 17, u_correlator.u_negated_gate, `LWR_DUT.u_correlator.state == 3'd4 && `LWR_DUT.u_correlator.xfa_rvalid_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 18, u_mem_perm.u_input_gate, `LWR_DUT.u_mem_perm.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 19, u_mem_perm.u_rdata_gate, `LWR_DUT.u_mem_perm.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 20, u_mem_xfa.u_input_gate, `LWR_DUT.u_mem_xfa.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 21, u_mem_xfa.u_rdata_gate, `LWR_DUT.u_mem_xfa.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 22, u_mem_xfb.u_input_gate, `LWR_DUT.u_mem_xfb.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 23, u_mem_xfb.u_rdata_gate, `LWR_DUT.u_mem_xfb.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 24, u_deconvolver.u_record_gate, `LWR_DUT.u_deconvolver.start, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 25, u_deconvolver.u_cycle_gate, `LWR_DUT.u_deconvolver.start || `LWR_DUT.u_deconvolver.run, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 26, u_deconvolver.u_est_record_gate, `LWR_DUT.u_deconvolver.finish, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 27, u_deconvolver.u_depth_gate, `LWR_DUT.u_deconvolver.estimate_write && `LWR_DUT.u_deconvolver.write_address == 10'd0, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 28, u_deconvolver.u_window_high_gate, `LWR_DUT.u_deconvolver.window_arrival, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 29, u_deconvolver.u_ratio_saved_gate, `LWR_DUT.u_deconvolver.capture || `LWR_DUT.u_deconvolver.replay, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 30, u_deconvolver.u_product_high_gate, `LWR_DUT.u_deconvolver.product_arrival, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 31, u_deconvolver.u_estimate_hold_gate, `LWR_DUT.u_deconvolver.cycle[0] != `LWR_DUT.u_deconvolver.WRITE_PARITY, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 32, u_mem_corr.u_input_gate, `LWR_DUT.u_mem_corr.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 33, u_mem_corr.u_rdata_gate, `LWR_DUT.u_mem_corr.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 34, u_mem_est0.u_input_gate, `LWR_DUT.u_mem_est0.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 35, u_mem_est0.u_rdata_gate, `LWR_DUT.u_mem_est0.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 36, u_mem_est1.u_input_gate, `LWR_DUT.u_mem_est1.req_i, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 37, u_mem_est1.u_rdata_gate, `LWR_DUT.u_mem_est1.read_q, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 38, u_report.u_addr_gate, `LWR_DUT.u_report.issue, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 39, u_report.u_fifo0_gate, `LWR_DUT.u_report.fifo_write && `LWR_DUT.u_report.write_ptr_q[1:0] == 2'd0, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 40, u_report.u_fifo1_gate, `LWR_DUT.u_report.fifo_write && `LWR_DUT.u_report.write_ptr_q[1:0] == 2'd1, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 41, u_report.u_fifo2_gate, `LWR_DUT.u_report.fifo_write && `LWR_DUT.u_report.write_ptr_q[1:0] == 2'd2, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 42, u_report.u_fifo3_gate, `LWR_DUT.u_report.fifo_write && `LWR_DUT.u_report.write_ptr_q[1:0] == 2'd3, `LWR_DUT.rst_record_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 43, u_report.u_out_gate, `LWR_DUT.u_report.out_load, `LWR_DUT.rst_cfg_sync_n)
  `LWR_CLOSE_PROBE(8 + TAPS + 44, u_regs.u_table_rdata_gate, `LWR_DUT.u_regs.tbl_done_i, `LWR_DUT.rst_record_n)

`undef LWR_CLOSE_PROBE
`undef LWR_DUT

  // MEMORY ENABLES
  // Sampled at clk_core falling edges: the macro pins then hold what the macro takes at the next
  // rising edge, which the wrapper registered from a request of the cycle before. Each count is
  // therefore credited to a pass by the state of its unit one cycle earlier (the *_q tags).
  logic clk_core;
  logic rst_record_n;

  assign clk_core = hinterland_lwr_tb.dut.clk_core;
  assign rst_record_n = hinterland_lwr_tb.dut.rst_record_n;

  logic acc0_read;
  logic acc0_write;
  logic acc1_read;
  logic acc1_write;
  logic perm_read;
  logic perm_write;
  logic xfa_read;
  logic xfa_write;
  logic xfb_read;
  logic xfb_write;
  logic corr_read;
  logic corr_write;
  logic est0_read;
  logic est0_write;
  logic est1_read;
  logic est1_write;

  assign acc0_read = hinterland_lwr_tb.dut.u_mem_acc0.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_acc0.u_macro.A_REN;
  assign acc0_write = hinterland_lwr_tb.dut.u_mem_acc0.u_macro.B_MEN && hinterland_lwr_tb.dut.u_mem_acc0.u_macro.B_WEN;
  assign acc1_read = hinterland_lwr_tb.dut.u_mem_acc1.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_acc1.u_macro.A_REN;
  assign acc1_write = hinterland_lwr_tb.dut.u_mem_acc1.u_macro.B_MEN && hinterland_lwr_tb.dut.u_mem_acc1.u_macro.B_WEN;
  assign perm_read = hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_REN;
  assign perm_write = hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_WEN;
  assign xfa_read = hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_REN;
  assign xfa_write = hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_WEN;
  assign xfb_read = hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_REN;
  assign xfb_write = hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_WEN;
  assign corr_read = hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_REN;
  assign corr_write = hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_WEN;
  assign est0_read = hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_REN;
  assign est0_write = hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_WEN;
  assign est1_read = hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_REN;
  assign est1_write = hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_MEN && hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_WEN;

  // Single-port macros: REN and WEN are never high together, whatever MEN.
  function automatic void exclusive(string name, logic ren, logic wen);
    if (ren && wen) fail($sformatf("%s: REN and WEN high in the same cycle", name));
  endfunction

  always @(negedge clk_core) begin
    if (!scan_mode) begin
      exclusive("u_mem_perm", hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_WEN);
      exclusive("u_mem_xfa", hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_WEN);
      exclusive("u_mem_xfb", hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_WEN);
      exclusive("u_mem_corr", hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_WEN);
      exclusive("u_mem_est0", hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_WEN);
      exclusive("u_mem_est1", hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_REN, hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_WEN);
    end
  end

  // CORRELATOR PASS: from leaving IDLE to returning to it.
  logic correlator_q = 1'b0;
  bit   correlator_cut = 1'b0;
  int   gather_reads = 0;
  int   perm_reads = 0;
  int   perm_writes = 0;
  int   xfa_reads = 0;
  int   xfa_writes = 0;
  int   xfb_reads = 0;
  int   xfb_writes = 0;
  int   corr_writes = 0;
  int   correlator_passes = 0;
  int   correlator_cuts = 0;
  logic fill_bank_q = 1'b0;

  always @(negedge clk_core) begin
    logic correlator;
    correlator = !hinterland_lwr_tb.dut.u_correlator.idle;
    if (!rst_record_n) correlator_cut = 1'b1;
    if (correlator_q) begin
      gather_reads += (fill_bank_q ? acc0_read : acc1_read);
      perm_reads += perm_read;
      perm_writes += perm_write;
      xfa_reads += xfa_read;
      xfa_writes += xfa_write;
      xfb_reads += xfb_read;
      xfb_writes += xfb_write;
      corr_writes += corr_write;
    end
    if (correlator_q && !correlator) begin
      if (correlator_cut) begin
        correlator_cuts++;
      end else begin
        expect_count("ACC reads of the in-gather in a correlator pass", gather_reads, ACC_GATHER_READS);
        expect_count("u_mem_perm reads in a correlator pass", perm_reads, PERM_READS);
        expect_count("u_mem_perm writes in a correlator pass", perm_writes, 0);
        expect_count("u_mem_xfa reads in a correlator pass", xfa_reads, XFA_READS);
        expect_count("u_mem_xfa writes in a correlator pass", xfa_writes, XFA_WRITES);
        expect_count("u_mem_xfb reads in a correlator pass", xfb_reads, XFB_READS);
        expect_count("u_mem_xfb writes in a correlator pass", xfb_writes, XFB_WRITES);
        expect_count("u_mem_corr writes in a correlator pass", corr_writes, CORR_WRITES);
        correlator_passes++;
      end
    end
    if (!correlator) begin
      correlator_cut = !rst_record_n;
      gather_reads = 0;
      perm_reads = 0;
      perm_writes = 0;
      xfa_reads = 0;
      xfa_writes = 0;
      xfb_reads = 0;
      xfb_writes = 0;
      corr_writes = 0;
    end
    correlator_q = correlator;
    fill_bank_q = hinterland_lwr_tb.dut.u_accumulator.fill_bank;
  end

  // DECONVOLVER PASS: from leaving IDLE to returning to it. EST0 is credited to the report while
  // est_full is high and to the deconvolver otherwise.
  logic deconvolver_q = 1'b0;
  logic est_full_q = 1'b0;
  bit   deconvolver_cut = 1'b0;
  int   corr_reads = 0;
  int   corr_writes_deconvolver = 0;
  int   est0_reads = 0;
  int   est0_writes = 0;
  int   est1_reads = 0;
  int   est1_writes = 0;
  int   deconvolver_passes = 0;
  int   deconvolver_cuts = 0;

  always @(negedge clk_core) begin
    logic deconvolver;
    deconvolver = hinterland_lwr_tb.dut.u_deconvolver.state != 2'd0;
    if (!rst_record_n) deconvolver_cut = 1'b1;
    if (deconvolver_q) begin
      corr_reads += corr_read;
      corr_writes_deconvolver += corr_write;
      if (!est_full_q) begin
        est0_reads += est0_read;
        est0_writes += est0_write;
      end
      est1_reads += est1_read;
      est1_writes += est1_write;
    end
    if (deconvolver_q && !deconvolver) begin
      if (deconvolver_cut) begin
        deconvolver_cuts++;
      end else begin
        expect_count("u_mem_corr reads in a deconvolver pass", corr_reads, CORR_READS);
        expect_count("u_mem_corr writes in a deconvolver pass", corr_writes_deconvolver, 0);
        expect_count("u_mem_est0 reads in a deconvolver pass", est0_reads, EST0_READS);
        expect_count("u_mem_est0 writes in a deconvolver pass", est0_writes, EST0_WRITES);
        expect_count("u_mem_est1 reads in a deconvolver pass", est1_reads, EST1_READS);
        expect_count("u_mem_est1 writes in a deconvolver pass", est1_writes, EST1_WRITES);
        deconvolver_passes++;
      end
    end
    if (!deconvolver) begin
      deconvolver_cut = !rst_record_n;
      corr_reads = 0;
      corr_writes_deconvolver = 0;
      est0_reads = 0;
      est0_writes = 0;
      est1_reads = 0;
      est1_writes = 0;
    end
    deconvolver_q = deconvolver;
    est_full_q = hinterland_lwr_tb.dut.est_full;
  end

  // REPORT PASS: while EST0 is full.
  logic report_q = 1'b0;
  bit   report_cut = 1'b0;
  int   report_reads = 0;
  int   report_writes = 0;
  int   report_passes = 0;
  int   report_cuts = 0;

  always @(negedge clk_core) begin
    logic report;
    report = hinterland_lwr_tb.dut.est_full;
    if (!rst_record_n) report_cut = 1'b1;
    if (report_q) begin
      report_reads += est0_read;
      report_writes += est0_write;
    end
    if (report_q && !report) begin
      if (report_cut) begin
        report_cuts++;
      end else begin
        expect_count("u_mem_est0 reads by the report", report_reads, REPORT_READS);
        expect_count("u_mem_est0 writes while EST0 is full", report_writes, 0);
        report_passes++;
      end
    end
    if (!report) begin
      report_cut = !rst_record_n;
      report_reads = 0;
      report_writes = 0;
    end
    report_q = report;
  end

  // ACCUMULATED RECORDS
  // A record ends at a word with word_last (complete) or when the sequence stops running, at a
  // stop or a record reset (cut). The filling bank's read of a word reaches the macro 1 cycle
  // after the word, its write 4 cycles after (3 pipeline stages and the wrapper's input
  // register). serial_history[k] is the record of the word k cycles back, so each access is
  // credited to the record that was open 1 or 4 cycles earlier.
  localparam int HISTORY = 5;

  int   record_serial = 0;
  int   serial_history [HISTORY];
  bit   record_complete [int];
  int   fill_reads [int];
  int   fill_writes [int];
  int   checked_serial = 0;
  int   accumulated_records = 0;
  int   accumulated_cuts = 0;
  logic running_q = 1'b0;
  logic fill_bank_r = 1'b0;

  initial begin
    for (int i = 0; i < HISTORY; i++) serial_history[i] = 0;
  end

  always @(negedge clk_core) begin
    logic record_end;
    logic running;
    int   read_serial;
    int   write_serial;
    record_end = hinterland_lwr_tb.dut.u_accumulator.record_end;
    running = hinterland_lwr_tb.dut.running;
    read_serial = serial_history[1];
    write_serial = serial_history[4];
    // Accesses of this cycle: A-port reads of the bank that was filling one cycle ago, and all
    // B-port writes.
    if (!fill_reads.exists(read_serial)) fill_reads[read_serial] = 0;
    if (!fill_writes.exists(write_serial)) fill_writes[write_serial] = 0;
    fill_reads[read_serial] += (fill_bank_r ? acc1_read : acc0_read);
    fill_writes[write_serial] += acc0_write + acc1_write;
    // Records whose last write has passed.
    while (checked_serial < write_serial) begin
      if (record_complete.exists(checked_serial) && record_complete[checked_serial]) begin
        expect_count($sformatf("accumulator reads of the filling bank in record %0d since the start", checked_serial),
                     fill_reads.exists(checked_serial) ? fill_reads[checked_serial] : 0, ACC_FILL_READS);
        expect_count($sformatf("accumulator writes of the filling bank in record %0d since the start", checked_serial),
                     fill_writes.exists(checked_serial) ? fill_writes[checked_serial] : 0, ACC_FILL_WRITES);
        accumulated_records++;
      end else if (fill_writes.exists(checked_serial) && fill_writes[checked_serial] > 0) begin
        accumulated_cuts++;
      end
      fill_reads.delete(checked_serial);
      fill_writes.delete(checked_serial);
      checked_serial++;
    end
    // Record boundaries of this cycle.
    if (record_end && rst_record_n) begin
      record_complete[record_serial] = 1'b1;
      record_serial++;
    end else if (running_q && !running) begin
      record_complete[record_serial] = 1'b0;
      record_serial++;
    end
    for (int i = HISTORY - 1; i > 0; i--) serial_history[i] = serial_history[i-1];
    serial_history[0] = record_serial;
    running_q = running;
    fill_bank_r = hinterland_lwr_tb.dut.u_accumulator.fill_bank;
  end

  // SUMMARY
  // tests/probes/run.py requires these lines and the counts that each run must reach.
  final begin
    for (int g = 3; g < GATES; g++) begin
      $display("PROBE closing %s: %0d of %0d clock input edges blocked, enable low at %0d, open without a load at %0d",
               gate_names[g], close_edges[g] - close_pulses[g], close_edges[g], close_low[g], close_unloaded[g]);
    end
    $display("PROBE shift: %0d shift windows, %0d scan_clk rising edges, %0d clock gates each",
             shift_windows, shift_edges_total, GATES);
    $display("PROBE memories: %0d accumulated records, %0d correlator passes, %0d deconvolver passes, %0d report passes checked; %0d, %0d, %0d, %0d cut by a stop or a reset",
             accumulated_records, correlator_passes, deconvolver_passes, report_passes,
             accumulated_cuts, correlator_cuts, deconvolver_cuts, report_cuts);
  end

endmodule

bind hinterland_lwr_tb hinterland_lwr_probes u_probes (
  .scan_clk  (scan_clk),
  .scan_mode (scan_mode),
  .scan_en   (scan_en)
);
