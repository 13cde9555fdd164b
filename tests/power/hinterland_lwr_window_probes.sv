// Internal probes of the bench hinterland_lwr_tb for tests/power/window.py: the times of the
// sustained window of the workload run, and how often each clock gate passes an edge, each SRAM
// port is enabled and each memory wrapper's output register loads. Not in design.json (sign-off's
// benches stay at the ports); window.py builds it beside the bench and binds it into the bench's top.
//
// Times are $realtime in ns of the bench's clock (+period_ns), as sign-off's power run counts them.
// An edge at time t counts in the window when from_ns < t <= to_ns (+window_from_ns,
// +window_to_ns; without them only the whole run is counted).
module hinterland_lwr_window_probes;

  localparam int CHIPS = lwr_pkg::CHIPS;
  localparam int PERIODS = lwr_pkg::PERIODS;
  localparam int TAPS = lwr_pkg::KERNEL_TAPS;
  localparam int PORTS = 10;
  localparam int GATES = 5 + TAPS;
  localparam int WRAPPERS = 8;

  real from_ns = -1.0;
  real to_ns = -1.0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  function automatic bit inside_window();
    return from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // RECORD STARTS
  // At a clk_core rising edge the sequence's old state shows the word issued in the cycle that
  // this edge ends (word_valid_o, period 0, chip 0: the first word of a record), and this edge
  // puts that word's chip on seq_chip_o (specification, Sequence). The first chip of the run is
  // counted too, so that the record's place in the sequence can be checked at the pin.
  longint core_edges = 0;
  longint first_chip_edge = -1;
  int record_starts = 0;

  always @(posedge hinterland_lwr_tb.dut.clk_core) begin
    core_edges++;
    if (first_chip_edge < 0 && hinterland_lwr_tb.dut.u_sequence.sending && hinterland_lwr_tb.dut.u_sequence.lfsr[9])
      first_chip_edge = core_edges;
    if (hinterland_lwr_tb.dut.u_sequence.word_valid_o && hinterland_lwr_tb.dut.u_sequence.word_first_o
        && hinterland_lwr_tb.dut.u_sequence.word_addr_o == 10'd0) begin
      $display("WINDOW record %0d first chip: clk_core edge %0d at %0.3f ns, %0d clk_core cycles after the run's first chip",
               record_starts, core_edges, $realtime, core_edges - first_chip_edge);
      record_starts++;
    end
  end

  // Checked at the pin: seq_chip_o shows 1 (chip 0) after the edge that puts a record's first chip there.
  always @(negedge hinterland_lwr_tb.clk_smp) begin
    if (core_edges == first_chip_edge + (16 * record_starts - 15) * CHIPS && record_starts > 0 && !hinterland_lwr_tb.seq_chip_o)
      $display("WINDOW FAIL seq_chip_o is 0 after the first chip of record %0d", record_starts - 1);
  end

  // RECORD ENDS AT THE REPORT PORT
  // At a clk_cfg rising edge the port's old values show the beat that this edge takes.
  int beat = -1;
  int record_number = -1;

  always @(posedge hinterland_lwr_tb.dut.clk_cfg) begin
    if (hinterland_lwr_tb.rpt_valid_o && hinterland_lwr_tb.rpt_ready_i) begin
      if (beat < 0) begin
        record_number = int'(hinterland_lwr_tb.rpt_data_o[23:8]);
        beat = 0;
      end else begin
        beat++;
        if (hinterland_lwr_tb.rpt_last_o) begin
          $display("WINDOW record %0d last beat: taken at %0.3f ns, data beat %0d", record_number, $realtime, beat);
          beat = -1;
        end
      end
    end
  end

  // EDGE COUNTS
  // Clock gates: rising edges of the gated clock, against rising edges of the clock before the gate.
  longint core_all = 0;
  longint core_in = 0;
  longint cfg_all = 0;
  longint cfg_in = 0;
  longint gate_all [GATES];
  longint gate_in [GATES];
  longint port_all [PORTS * 2];
  longint port_in [PORTS * 2];
  longint load_all [WRAPPERS];
  longint load_in [WRAPPERS];

  initial begin
    for (int i = 0; i < GATES; i++) begin
      gate_all[i] = 0;
      gate_in[i] = 0;
    end
    for (int i = 0; i < PORTS * 2; i++) begin
      port_all[i] = 0;
      port_in[i] = 0;
    end
    for (int i = 0; i < WRAPPERS; i++) begin
      load_all[i] = 0;
      load_in[i] = 0;
    end
  end

  function automatic void count_gate(int g);
    gate_all[g]++;
    if (inside_window()) gate_in[g]++;
  endfunction

  always @(posedge hinterland_lwr_tb.dut.clk_cfg) begin
    cfg_all++;
    if (inside_window()) cfg_in++;
  end

  always @(posedge hinterland_lwr_tb.dut.u_correlator.u_clk_gate.gclk_o) count_gate(0);
  always @(posedge hinterland_lwr_tb.dut.u_deconvolver.u_clk_gate.gclk_o) count_gate(1);
  always @(posedge hinterland_lwr_tb.dut.u_report.u_core_gate.gclk_o) count_gate(2);
  always @(posedge hinterland_lwr_tb.dut.u_regs.u_ctrl_gate.gclk_o) count_gate(3);
  always @(posedge hinterland_lwr_tb.dut.u_regs.u_shift_gate.gclk_o) count_gate(4);
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always @(posedge hinterland_lwr_tb.dut.u_regs.g_kernel[t].u_kernel_gate.gclk_o) count_gate(5 + t);
  end

  // SRAM ports: MEN at the macro pin, old value at a clk_core rising edge (the access that the
  // edge starts). Wrapper output registers: read_q at the same edge (rdata_o loads).
  logic [PORTS-1:0] men;
  logic [WRAPPERS-1:0] loads;

  assign men = {hinterland_lwr_tb.dut.u_mem_acc0.u_macro.A_MEN, hinterland_lwr_tb.dut.u_mem_acc0.u_macro.B_MEN,
                hinterland_lwr_tb.dut.u_mem_acc1.u_macro.A_MEN, hinterland_lwr_tb.dut.u_mem_acc1.u_macro.B_MEN,
                hinterland_lwr_tb.dut.u_mem_perm.u_macro.A_MEN, hinterland_lwr_tb.dut.u_mem_xfa.u_macro.A_MEN,
                hinterland_lwr_tb.dut.u_mem_xfb.u_macro.A_MEN, hinterland_lwr_tb.dut.u_mem_corr.u_macro.A_MEN,
                hinterland_lwr_tb.dut.u_mem_est0.u_macro.A_MEN, hinterland_lwr_tb.dut.u_mem_est1.u_macro.A_MEN};
  assign loads = {hinterland_lwr_tb.dut.u_mem_acc0.read_q, hinterland_lwr_tb.dut.u_mem_acc1.read_q,
                  hinterland_lwr_tb.dut.u_mem_perm.read_q, hinterland_lwr_tb.dut.u_mem_xfa.read_q,
                  hinterland_lwr_tb.dut.u_mem_xfb.read_q, hinterland_lwr_tb.dut.u_mem_corr.read_q,
                  hinterland_lwr_tb.dut.u_mem_est0.read_q, hinterland_lwr_tb.dut.u_mem_est1.read_q};

  always @(posedge hinterland_lwr_tb.dut.clk_core) begin
    core_all++;
    if (inside_window()) core_in++;
    for (int p = 0; p < PORTS; p++) begin
      if (men[PORTS - 1 - p]) begin
        port_all[p]++;
        if (inside_window()) port_in[p]++;
      end
    end
    for (int w = 0; w < WRAPPERS; w++) begin
      if (loads[WRAPPERS - 1 - w]) begin
        load_all[w]++;
        if (inside_window()) load_in[w]++;
      end
    end
  end

  // SUMMARY
  // window.py requires these lines.
  final begin
    string gate_names [GATES];
    string port_names [PORTS];
    string wrapper_names [WRAPPERS];
    gate_names[0] = "u_correlator.u_clk_gate clk_core";
    gate_names[1] = "u_deconvolver.u_clk_gate clk_core";
    gate_names[2] = "u_report.u_core_gate clk_core";
    gate_names[3] = "u_regs.u_ctrl_gate clk_cfg";
    gate_names[4] = "u_regs.u_shift_gate clk_cfg";
    for (int t = 0; t < TAPS; t++) gate_names[5 + t] = $sformatf("u_regs.g_kernel[%0d].u_kernel_gate clk_cfg", t);
    port_names = '{"u_mem_acc0 A", "u_mem_acc0 B", "u_mem_acc1 A", "u_mem_acc1 B", "u_mem_perm A", "u_mem_xfa A",
                   "u_mem_xfb A", "u_mem_corr A", "u_mem_est0 A", "u_mem_est1 A"};
    wrapper_names = '{"u_mem_acc0", "u_mem_acc1", "u_mem_perm", "u_mem_xfa", "u_mem_xfb", "u_mem_corr", "u_mem_est0",
                      "u_mem_est1"};
    $display("WINDOW edges clk_core %0d %0d", core_all, core_in);
    $display("WINDOW edges clk_cfg %0d %0d", cfg_all, cfg_in);
    for (int g = 0; g < GATES; g++) $display("WINDOW gate %s %0d %0d", gate_names[g], gate_all[g], gate_in[g]);
    for (int p = 0; p < PORTS; p++) $display("WINDOW men %s %0d %0d", port_names[p], port_all[p], port_in[p]);
    for (int w = 0; w < WRAPPERS; w++) $display("WINDOW rdata %s %0d %0d", wrapper_names[w], load_all[w], load_in[w]);
    $display("WINDOW end %0.3f ns", $realtime);
  end

endmodule

bind hinterland_lwr_tb hinterland_lwr_window_probes u_window_probes ();
