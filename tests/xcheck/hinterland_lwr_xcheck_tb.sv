`timescale 1ns/1ps

module hinterland_lwr_xcheck_tb;

  // CONSTANTS
  localparam int IDLE_CYCLES = 400;
  localparam int RUN_CYCLES = 200;
  localparam int ACK_LIMIT = 12;
  localparam int CHIP_LIMIT = 4;
  localparam logic [11:0] ADDR_CTRL = 12'h000;

  // DEVICE UNDER TEST
  logic        clk_smp = 1'b0;
  logic [11:0] adc_data_i = 12'd0;
  wire         seq_chip_o;
  wire         clk_core_o;
  logic        rst_core_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         clk_cfg_o;
  logic        rst_cfg_n = 1'b0;
  logic        reg_req_i = 1'b0;
  logic        reg_we_i = 1'b0;
  logic [11:0] reg_addr_i = 12'd0;
  logic [31:0] reg_wdata_i = 32'd0;
  wire         reg_ack_o;
  wire         reg_err_o;
  wire  [31:0] reg_rdata_o;
  wire         rpt_valid_o;
  logic        rpt_ready_i = 1'b1;
  wire  [31:0] rpt_data_o;
  wire         rpt_last_o;
  wire         rpt_abort_o;

  hinterland_lwr dut (
    .clk_smp     (clk_smp),
    .adc_data_i  (adc_data_i),
    .seq_chip_o  (seq_chip_o),
    .clk_core_o  (clk_core_o),
    .rst_core_n  (rst_core_n),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk_cfg_o   (clk_cfg_o),
    .rst_cfg_n   (rst_cfg_n),
    .reg_req_i   (reg_req_i),
    .reg_we_i    (reg_we_i),
    .reg_addr_i  (reg_addr_i),
    .reg_wdata_i (reg_wdata_i),
    .reg_ack_o   (reg_ack_o),
    .reg_err_o   (reg_err_o),
    .reg_rdata_o (reg_rdata_o),
    .rpt_valid_o (rpt_valid_o),
    .rpt_ready_i (rpt_ready_i),
    .rpt_data_o  (rpt_data_o),
    .rpt_last_o  (rpt_last_o),
    .rpt_abort_o (rpt_abort_o)
  );

  // CLOCK AND SAMPLES
  always #2.5 clk_smp = ~clk_smp;

  always @(posedge clk_smp) begin
    adc_data_i <= adc_data_i + 12'd37;
  end

  // PHASE COUNTER START
  // The 2-bit phase counter in u_clocks has no reset (specification, Resets), so it would stay
  // unknown here. The bench forces the start value given by +phase=N before the first clk_smp
  // edge and releases it; the counter keeps it and counts on. The check runs once for each of
  // the four start values.
  int phase;

  initial begin
    if (!$value$plusargs("phase=%d", phase) || phase < 0 || phase > 3) begin
      $display("XCHECK FAIL no +phase=N with N from 0 to 3");
      $fatal(1);
    end
    force dut.u_clocks.phase = 2'(phase);
    #1;
    release dut.u_clocks.phase;
  end

  // FAILURE
  task automatic fail(string reason);
    $display("XCHECK FAIL phase %0d at %0.1f ns: %s", phase, $realtime, reason);
    $fatal(1);
  endtask

  // Icarus 13 gives $isunknown true for a concatenation of known nets, so unknown bits are
  // found by a reduction XOR, which is X when any bit is X or Z.
  function automatic logic unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // CHECKS
  // From the release of both resets, 1 ns after every clk_smp edge: no control output is X or
  // Z, reg_rdata_o is known and 0 outside an acknowledgement, reg_err_o is 0 outside one, and
  // report data is known while a beat is offered.
  logic released = 1'b0;
  logic run_written = 1'b0;
  int   samples = 0;
  int   core_edges = 0;
  int   cfg_edges = 0;

  always @(clk_smp) begin
    #1;
    if (released) begin
      samples++;
      if (unknown({seq_chip_o, clk_core_o, clk_cfg_o, reg_ack_o, reg_err_o, rpt_valid_o,
                      rpt_last_o, rpt_abort_o})) begin
        fail($sformatf({"control output unknown: seq_chip_o %b clk_core_o %b clk_cfg_o %b ",
                        "reg_ack_o %b reg_err_o %b rpt_valid_o %b rpt_last_o %b rpt_abort_o %b"},
                       seq_chip_o, clk_core_o, clk_cfg_o, reg_ack_o, reg_err_o, rpt_valid_o,
                       rpt_last_o, rpt_abort_o));
      end
      if (unknown(reg_rdata_o)) begin
        fail($sformatf("reg_rdata_o unknown: %h", reg_rdata_o));
      end
      if (!reg_ack_o && reg_rdata_o != 32'd0) begin
        fail($sformatf("reg_rdata_o is %h outside an acknowledgement", reg_rdata_o));
      end
      if (!reg_ack_o && reg_err_o) begin
        fail("reg_err_o is 1 outside an acknowledgement");
      end
      if (rpt_valid_o && unknown(rpt_data_o)) begin
        fail($sformatf("rpt_data_o unknown in an offered beat: %h", rpt_data_o));
      end
      if (!run_written && seq_chip_o) begin
        fail("seq_chip_o is 1 while the ranger is stopped");
      end
    end
  end

  always @(posedge clk_core_o) begin
    if (released) begin
      core_edges++;
    end
  end

  always @(posedge clk_cfg_o) begin
    if (released) begin
      cfg_edges++;
    end
  end

  // SEQUENCE
  // Each reset is held low for its minimum length, 4 cycles of its own clock; then the ports
  // idle with rpt_ready_i high, RUN is written, and the first chip is awaited.
  int ack_cycles;
  int chip_cycles;
  int smp_cycles;

  initial begin
    #40;
    rst_core_n = 1'b1;
    #40;
    rst_cfg_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_smp);

    // RUN WRITE
    @(negedge clk_cfg_o);
    reg_req_i = 1'b1;
    reg_we_i = 1'b1;
    reg_addr_i = ADDR_CTRL;
    reg_wdata_i = 32'd1;
    ack_cycles = 0;
    do begin
      @(negedge clk_cfg_o);
      ack_cycles++;
      if (ack_cycles > ACK_LIMIT) begin
        fail($sformatf("no acknowledgement of the RUN write in %0d clk_cfg cycles", ACK_LIMIT));
      end
    end while (!reg_ack_o);
    if (reg_err_o) begin
      fail("the RUN write was answered with an error");
    end
    run_written = 1'b1;
    reg_req_i = 1'b0;
    reg_we_i = 1'b0;
    reg_wdata_i = 32'd0;

    // FIRST CHIP
    // The acknowledgement was launched at the clk_core edge before this clk_cfg_o fall.
    chip_cycles = 0;
    while (!seq_chip_o) begin
      if (chip_cycles == CHIP_LIMIT) begin
        fail($sformatf("no chip on seq_chip_o within %0d clk_core cycles of the acknowledgement",
                       CHIP_LIMIT));
      end
      @(posedge clk_core_o);
      #1;
      chip_cycles++;
    end
    repeat (RUN_CYCLES) @(posedge clk_smp);

    // CLOCKS RAN
    smp_cycles = samples / 2;
    if (core_edges < smp_cycles / 2 - 1 || cfg_edges < smp_cycles / 4 - 1) begin
      fail($sformatf("%0d clk_core_o and %0d clk_cfg_o edges in %0d clk_smp cycles", core_edges,
                     cfg_edges, smp_cycles));
    end
    $display({"XCHECK PASS phase %0d: %0d samples of the control outputs and reg_rdata_o in %0d ",
              "clk_smp cycles; RUN acknowledged after %0d clk_cfg cycles, first chip %0d clk_core ",
              "cycles later"}, phase, samples, smp_cycles, ack_cycles, chip_cycles);
    $finish;
  end

endmodule
