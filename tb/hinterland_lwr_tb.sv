`timescale 1ns/1ps

// CASE FOLDER
// The case files are read from this folder, relative to the project's root where the bench runs.
// A build for another set of cases names their folder with -DLWR_CASES="folder".
`ifndef LWR_CASES
`define LWR_CASES "tests/cases"
`endif

module hinterland_lwr_tb;

  import lwr_pkg::KERNEL_TAPS;

  // CONSTANTS
  localparam int CHIPS = 1023;
  localparam int WORDS = 1024;
  localparam int RECORD_CYCLES = 16 * CHIPS;
  localparam int MAX_RECORDS = 6;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SHIFT = 12'h002;
  localparam logic [11:0] ADDR_RECORDS = 12'h003;
  localparam logic [11:0] ADDR_DROPS = 12'h004;
  localparam logic [11:0] ADDR_DEPTH = 12'h005;
  localparam logic [11:0] ADDR_KERNEL = 12'h040;
  localparam logic [11:0] ADDR_TABLE = 12'h400;

  localparam int OK = 0;
  localparam int ERR = 1;
  localparam int CUT = 2;

  localparam string CASES = `LWR_CASES;
  localparam logic [4:0] SHIFT_RESET = 5'd8;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_MANUAL = 4;
  localparam int READY_ALTERNATE = 5;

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
  logic        rpt_ready_i = 1'b0;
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

  // VERDICT
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
    failed = 1'b1;
    $finish;
  endfunction

  // RANDOM CHOICES
  int unsigned rng = 32'h1234_5679;

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCK
  real period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // EDGE COUNTS
  // Inputs are driven only at clk_smp falling edges and outputs change only at rising edges, so
  // inputs are taken at the clk_cfg_o edge and outputs at the falling edge before it.
  longint core_edges = 0;
  longint cfg_edges = 0;
  realtime core_rise_time = 0.0;
  realtime cfg_rise_time = 0.0;
  realtime chip_change_time = 0.0;
  logic e_req = 1'b0;
  logic e_we = 1'b0;
  logic [11:0] e_addr = 12'd0;
  logic [31:0] e_wdata = 32'd0;
  logic e_ready = 1'b0;

  always @(posedge clk_core_o) begin
    core_edges = core_edges + 1;
    core_rise_time = $realtime;
  end

  always @(posedge clk_cfg_o) begin
    cfg_edges = cfg_edges + 1;
    cfg_rise_time = $realtime;
    e_req = reg_req_i;
    e_we = reg_we_i;
    e_addr = reg_addr_i;
    e_wdata = reg_wdata_i;
    e_ready = rpt_ready_i;
  end

  always @(posedge seq_chip_o or negedge seq_chip_o) chip_change_time = $realtime;

  // CASE DATA
  string case_name = "";
  logic [31:0] table_words [0:WORDS-1];
  logic [31:0] params [0:31];
  logic [31:0] expect_words [0:MAX_RECORDS*WORDS-1];
  int case_records = 0;
  int background = 0;
  int noise_bits = 0;
  int targets = 0;
  int delay [0:3];
  int amplitude [0:3];
  logic [4:0] case_shift = 5'd8;
  logic [15:0] case_kernel [0:KERNEL_TAPS-1];
  bit mseq [0:CHIPS-1];

  function automatic logic [9:0] lfsr_next(logic [9:0] state);
    return {state[8:0], state[9] ^ state[2]};
  endfunction

  function automatic void check_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    $fclose(fd);
  endfunction

  task automatic open_case(string name);
    string path;
    logic [9:0] state;
    case_name = name;
    path = {CASES, "/table.hex"};
    check_file(path);
    $readmemh(path, table_words);
    path = {CASES, "/", name, ".params.hex"};
    check_file(path);
    for (int i = 0; i < 32; i++) params[i] = 32'hffff_ffff;
    $readmemh(path, params);
    if (params[13] != KERNEL_TAPS)
      fail($sformatf("case %s is made for %0d kernel taps, lwr_pkg has %0d", name, params[13], KERNEL_TAPS));
    case_records = int'(params[0]);
    if (case_records < 1 || case_records > MAX_RECORDS)
      fail($sformatf("case %s has %0d records", name, case_records));
    background = int'(params[1]);
    noise_bits = int'(params[2]);
    targets = int'(params[3]);
    if (targets > 4 || noise_bits > 8 || params[12] > 31) fail($sformatf("case %s has bad parameters", name));
    for (int i = 0; i < 4; i++) begin
      delay[i] = int'(params[4 + 2 * i]);
      amplitude[i] = int'(params[5 + 2 * i]);
    end
    case_shift = params[12][4:0];
    for (int t = 0; t < KERNEL_TAPS; t++) case_kernel[t] = params[14 + t][15:0];
    path = {CASES, "/", name, ".expect.hex"};
    check_file(path);
    for (int i = 0; i < MAX_RECORDS * WORDS; i++) expect_words[i] = 32'h0bad_0bad;
    $readmemh(path, expect_words);
    for (int r = 0; r < case_records; r++) begin
      if (expect_words[r * WORDS][31:8] != {8'ha5, r[15:0]} || expect_words[r * WORDS + WORDS - 1] == 32'h0bad_0bad)
        fail($sformatf("case %s: record %0d of the expected report is malformed", name, r));
      if (expect_words[r * WORDS][7:2] != {1'b0, case_shift})
        fail($sformatf("case %s: record %0d of the expected report has header %08h, not SHIFT %0d in bits [6:2]", name,
                       r, expect_words[r * WORDS], case_shift));
    end
    state = 10'h3ff;
    for (int c = 0; c < CHIPS; c++) begin
      mseq[c] = state[9];
      state = lfsr_next(state);
    end
  endtask

  // ADC SCENE
  bit scene_on = 1'b0;
  longint scene_u = 0;

  function automatic logic [11:0] scene_sample(longint u);
    longint sum;
    longint v;
    sum = background;
    for (int i = 0; i < targets; i++) begin
      v = u - delay[i];
      if (v >= 0 && mseq[(v / 2) % CHIPS]) sum = sum + amplitude[i];
    end
    if (noise_bits > 0) sum = sum + (((u * 64'h9e37_79b1) & 64'hffff_ffff) >> (32 - noise_bits));
    if (sum > 4095) sum = 4095;
    return sum[11:0];
  endfunction

  // RESET TRACKING
  // Edge counts at the last fall and rise of each reset. A reset is in effect after the second
  // edge of its clock after the fall, up to and including the second edge after the rise.
  longint core_fall = 0;
  longint core_rise = NEVER;
  longint cfg_fall = 0;
  longint cfg_rise = NEVER;
  longint cfg_effect_core = NEVER;  // clk_core edge count when the last rst_cfg_n took effect
  bit core_pulse_on = 1'b0;
  bit cfg_pulse_on = 1'b0;
  bit monitors_on = 1'b0;

  // EXPECTED REGISTER STATE
  bit expect_run = 1'b0;

  // CHIP CHECKER STATE
  bit chip_running = 1'b0;
  logic [9:0] lfsr = 10'h3ff;
  bit start_allowed = 1'b0;
  longint start_from = NEVER;
  longint start_by = NEVER;
  bit stop_allowed = 1'b0;
  longint stop_by = NEVER;
  longint chip_start_edge = 0;
  int chip_starts = 0;
  bit race_open = 1'b0;         // a RUN write races a reset: starts are logged and judged afterwards
  longint race_starts [$];

  function automatic void chip_halt();
    chip_running = 1'b0;
    stop_allowed = 1'b0;
    stop_by = NEVER;
    scene_on = 1'b0;
  endfunction

  function automatic void chip_monitor();
    longint n;
    n = core_edges;
    if (!chip_running) begin
      if (seq_chip_o) begin
        if (race_open) race_starts.push_back(n);
        else if (!start_allowed || n < start_from)
          fail($sformatf("seq_chip_o is 1 at clk_core edge %0d while the ranger is stopped or in reset", n));
        chip_running = 1'b1;
        lfsr = lfsr_next(10'h3ff);
        chip_start_edge = n;
        chip_starts++;
        start_allowed = 1'b0;
        start_by = NEVER;
        stop_allowed = 1'b0;
        stop_by = NEVER;
        if (race_open && core_pulse_on) begin
          stop_allowed = 1'b1;
          stop_by = core_fall + 2;
        end
        if (race_open && cfg_pulse_on) stop_allowed = 1'b1;
        scene_on = 1'b1;
        scene_u = 0;
      end else if (start_allowed && n >= start_by) begin
        fail($sformatf("no first chip by clk_core edge %0d", start_by));
      end
      if (n >= stop_by) begin
        stop_allowed = 1'b0;
        stop_by = NEVER;
      end
    end else if (n >= stop_by) begin
      if (seq_chip_o) fail($sformatf("seq_chip_o is still sent at clk_core edge %0d after a stop or reset", n));
      chip_halt();
    end else if (seq_chip_o == lfsr[9]) begin
      lfsr = lfsr_next(lfsr);
    end else if (stop_allowed && !seq_chip_o) begin
      chip_halt();
    end else begin
      fail($sformatf("seq_chip_o is %0d at clk_core edge %0d, the m-sequence (state %03h) gives %0d",
                     seq_chip_o, n, lfsr, lfsr[9]));
    end
  endfunction

  // REGISTER PORT MONITOR
  bit request_open = 1'b0;
  longint request_edge = 0;
  logic request_we = 1'b0;
  logic [11:0] request_addr = 12'd0;
  logic [31:0] request_wdata = 32'd0;
  bit host_done = 1'b0;
  int host_status = OK;
  logic [31:0] host_rdata = 32'd0;
  int host_latency = 0;
  longint ack_launch_edge = 0;
  logic s_ack = 1'b0;
  logic s_err = 1'b0;
  logic [31:0] s_rdata = 32'd0;
  // The SHIFT value that every header must carry: the last write answered without error, and the
  // reset value from the edge where rst_cfg_n takes effect.
  logic [4:0] shift_set = SHIFT_RESET;

  function automatic void reg_monitor();
    longint k;
    bit acked;
    k = cfg_edges;
    acked = 1'b0;
    if (k >= cfg_fall + 3 && k <= cfg_rise + 3) begin
      if (s_ack || s_err || s_rdata != 32'd0) fail("register port outputs not 0 while rst_cfg_n is in effect");
    end else if (s_ack) begin
      if (!request_open) fail("reg_ack_o without an open request");
      if (k - request_edge < 2 || k - request_edge > 12)
        fail($sformatf("reg_ack_o %0d cycles after the request to %03h", k - request_edge, request_addr));
      if ((s_err || request_we) && s_rdata != 32'd0)
        fail($sformatf("reg_rdata_o is %08h with a write or an error response (address %03h)", s_rdata, request_addr));
      host_status = s_err ? ERR : OK;
      if (!s_err && request_we && request_addr == ADDR_SHIFT) shift_set = request_wdata[4:0];
      host_rdata = s_rdata;
      host_latency = int'(k - request_edge);
      host_done = 1'b1;
      request_open = 1'b0;
      acked = 1'b1;
    end else begin
      if (s_err) fail("reg_err_o high outside an acknowledgement");
      if (request_open && k - request_edge >= 12)
        fail($sformatf("no reg_ack_o within 12 cycles of the request to %03h", request_addr));
    end
    if (k >= cfg_fall + 2 && k <= cfg_rise + 2) begin
      shift_set = SHIFT_RESET;
      if (request_open) begin
        request_open = 1'b0;
        host_status = CUT;
        host_rdata = 32'd0;
        host_done = 1'b1;
      end
    end else if (request_open) begin
      if (!e_req || e_we != request_we || e_addr != request_addr || e_wdata != request_wdata)
        fail("the host changed an open request");
    end else if (e_req && !acked) begin
      request_open = 1'b1;
      request_edge = k;
      request_we = e_we;
      request_addr = e_addr;
      request_wdata = e_wdata;
    end
    if (reg_ack_o) ack_launch_edge = core_edges;
  endfunction

  // REPORT PORT MONITOR
  logic s_valid = 1'b0;
  logic [31:0] s_data = 32'd0;
  logic s_last = 1'b0;
  logic s_abort = 1'b0;
  bit offered_hold = 1'b0;
  logic [31:0] offered_data = 32'd0;
  logic offered_last = 1'b0;
  logic offered_abort = 1'b0;
  int beat_index = -1;
  bit ready_steady = 1'b0;
  int record_number = 0;
  int abort_state = 0;
  bit core_abort_flag = 1'b0;
  longint core_abort_edge = 0;
  longint header_from = 0;
  int records_complete = 0;
  int records_aborted = 0;
  int records_counted = 0;
  int aborted_beats = 0;
  int record_numbers [$];
  longint record_ends [$];
  longint beats_taken = 0;

  function automatic void accept_beat();
    bit closing;
    int index;
    closing = s_last && s_abort;
    beats_taken++;
    if (s_abort && !s_last) fail("rpt_abort_o without rpt_last_o");
    if (abort_state == 2) begin
      if (!closing) fail($sformatf("beat %08h after rst_core_n is not the closing beat", s_data));
      if (s_data != 32'd0) fail($sformatf("closing beat carries %08h", s_data));
      aborted_beats = beat_index;
      beat_index = -1;
      records_aborted++;
      abort_state = 0;
      return;
    end
    if (closing) fail("closing beat without rst_core_n");
    if (beat_index < 0) begin
      if (s_data[31:24] != 8'ha5)
        fail($sformatf("header %08h is malformed", s_data));
      if (s_data[7] != 1'b0)
        fail($sformatf("header %08h has bit 7 set", s_data));
      if (s_data[6:2] != shift_set)
        fail($sformatf("header %08h carries %0d in bits [6:2], SHIFT is %0d", s_data, s_data[6:2], shift_set));
      if (s_last) fail("rpt_last_o on a header");
      if (abort_state != 1 && core_edges < header_from)
        fail($sformatf("header %08h only %0d clk_core cycles after a reset", s_data, core_edges - header_from + 17 * CHIPS));
      record_number = int'(s_data[23:8]);
      if (record_number >= case_records)
        fail($sformatf("record %0d on the port, case %s has %0d", record_number, case_name, case_records));
      if (s_data != expect_words[record_number * WORDS])
        fail($sformatf("record %0d header is %08h, the model gives %08h", record_number, s_data,
                       expect_words[record_number * WORDS]));
      beat_index = 0;
    end else begin
      index = record_number * WORDS + 1 + beat_index;
      if (s_data != expect_words[index])
        fail($sformatf("record %0d beat %0d is %08h, the model gives %08h", record_number, beat_index, s_data,
                       expect_words[index]));
      if (s_last != (beat_index == CHIPS - 1))
        fail($sformatf("rpt_last_o is %0d on data beat %0d", s_last, beat_index));
      beat_index++;
      if (beat_index == CHIPS) begin
        beat_index = -1;
        records_complete++;
        records_counted++;
        record_numbers.push_back(record_number);
        record_ends.push_back(core_edges);
      end
    end
    if (abort_state == 1) abort_state = beat_index < 0 ? 0 : 2;
  endfunction

  function automatic void report_monitor();
    longint k;
    k = cfg_edges;
    if (k >= cfg_fall + 3 && k <= cfg_rise + 3) begin
      if (s_valid || s_last || s_abort || s_data != 32'd0)
        fail($sformatf("report port shows %08h, last %0d, abort %0d, valid %0d while rst_cfg_n is in effect", s_data,
                       s_last, s_abort, s_valid));
      beat_index = -1;
      abort_state = 0;
      ready_steady = 1'b0;
      offered_hold = 1'b0;
      core_abort_flag = 1'b0;
      header_from = core_edges + 17 * CHIPS;
      return;
    end
    if (offered_hold) begin
      if (!s_valid) fail("rpt_valid_o fell before the beat was taken");
      if (s_data != offered_data || s_last != offered_last || s_abort != offered_abort)
        fail($sformatf("offered beat changed from %08h/%0d/%0d to %08h/%0d/%0d before it was taken",
                       offered_data, offered_last, offered_abort, s_data, s_last, s_abort));
    end
    if (core_abort_flag) begin
      core_abort_flag = 1'b0;
      header_from = core_abort_edge + 17 * CHIPS;
      if (s_valid) abort_state = 1;
      else abort_state = beat_index >= 0 ? 2 : 0;
    end
    offered_hold = s_valid && !e_ready;
    offered_data = s_data;
    offered_last = s_last;
    offered_abort = s_abort;
    if (!e_ready || abort_state != 0) ready_steady = 1'b0;
    if (ready_steady && beat_index >= 0 && !s_valid)
      fail($sformatf("no beat offered after data beat %0d of record %0d with rpt_ready_i high", beat_index - 1,
                     record_number));
    if (s_valid && e_ready) begin
      accept_beat();
      if (beat_index == 0) ready_steady = ready_mode == READY_HIGH;
    end
    if (k == cfg_fall + 2) records_counted = 0;
  endfunction

  // READY DRIVER
  int ready_mode = READY_LOW;
  int stretch_left = 0;
  bit stretch_low = 1'b0;
  int stretch_low_min = 1000;
  int stretch_low_max = 4000;
  int stretch_high_min = 500;
  int stretch_high_max = 3000;

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: rpt_ready_i = 1'b1;
      READY_LOW: rpt_ready_i = 1'b0;
      READY_RANDOM: rpt_ready_i = random_word()[16];
      READY_ALTERNATE: rpt_ready_i = !rpt_ready_i;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? random_range(stretch_low_min, stretch_low_max)
                                     : random_range(stretch_high_min, stretch_high_max);
        end
        stretch_left--;
        rpt_ready_i = !stretch_low && random_word()[20:19] != 2'b00;
      end
      default: ;
    endcase
  endfunction

  // SAMPLING LOOP
  event cfg_tick;
  event core_tick;
  longint seen_core = 0;
  longint seen_cfg = 0;
  logic s_chip = 1'b0;

  always @(negedge clk_smp) begin
    bit core_edge;
    bit cfg_edge;
    core_edge = core_edges != seen_core;
    cfg_edge = cfg_edges != seen_cfg;
    seen_core = core_edges;
    seen_cfg = cfg_edges;
    if (monitors_on) begin
      if (cfg_edge) begin
        if (cfg_edges == cfg_fall + 2) cfg_effect_core = core_edges;
        if (cfg_edges == cfg_fall + 2 && chip_running && stop_by > core_edges + 1) begin
          stop_allowed = 1'b1;
          stop_by = core_edges + 1;
        end
        reg_monitor();
        report_monitor();
      end
      if (core_edge) begin
        chip_monitor();
        if (core_edges == core_fall + 2) begin
          core_abort_flag = 1'b1;
          core_abort_edge = core_edges;
        end
      end
      if (seq_chip_o != s_chip && chip_change_time != core_rise_time)
        fail("seq_chip_o changed away from a clk_core_o rising edge");
      if (cfg_edge) drive_ready();
    end
    if (scene_on) begin
      adc_data_i = scene_sample(scene_u);
      scene_u++;
    end else begin
      adc_data_i = 12'(background);
    end
    s_chip = seq_chip_o;
    s_ack = reg_ack_o;
    s_err = reg_err_o;
    s_rdata = reg_rdata_o;
    s_valid = rpt_valid_o;
    s_data = rpt_data_o;
    s_last = rpt_last_o;
    s_abort = rpt_abort_o;
    if (cfg_edge) ->cfg_tick;
    if (core_edge) ->core_tick;
  end

  // HOST DRIVER
  task automatic wait_cfg(int cycles);
    repeat (cycles) @(cfg_tick);
  endtask

  task automatic wait_core_until(longint target);
    while (core_edges < target) @(cfg_tick);
  endtask

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output int status, output logic [31:0] rdata);
    reg_req_i = 1'b1;
    reg_we_i = we;
    reg_addr_i = addr;
    reg_wdata_i = we ? wdata : random_word();
    host_done = 1'b0;
    do @(cfg_tick); while (!host_done);
    status = host_status;
    rdata = host_rdata;
    reg_req_i = 1'b0;
    reg_we_i = random_word()[3];
    reg_addr_i = 12'(random_word());
    reg_wdata_i = random_word();
  endtask

  function automatic string addr_name(logic [11:0] addr);
    return $sformatf("register %03h", addr);
  endfunction

  function automatic string status_text(int status);
    string text;
    case (status)
      OK: text = "ok";
      ERR: text = "an error";
      default: text = "nothing";
    endcase
    return text;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata, int want);
    int status;
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, status, rdata);
    if (status != want)
      fail($sformatf("write of %08h to %s answered %s, expected %s", wdata, addr_name(addr),
                     status_text(status), status_text(want)));
  endtask

  task automatic reg_read(logic [11:0] addr, int want, output logic [31:0] rdata);
    int status;
    reg_access(1'b0, addr, 32'd0, status, rdata);
    if (status != want)
      fail($sformatf("read of %s answered %s, expected %s", addr_name(addr), status_text(status),
                     status_text(want)));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    reg_read(addr, OK, rdata);
    if (rdata != value) fail($sformatf("%s reads %08h, expected %08h", addr_name(addr), rdata, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, OK, status);
    if (status[31:3] != 0) fail($sformatf("STATUS unused bits read %08h", status));
  endtask

  task automatic load_table();
    for (int k = 0; k < WORDS; k++) reg_write(ADDR_TABLE + 12'(k), table_words[k], OK);
  endtask

  task automatic check_table();
    for (int k = 0; k < WORDS; k++) reg_expect(ADDR_TABLE + 12'(k), table_words[k]);
  endtask

  task automatic load_taps();
    for (int t = 0; t < KERNEL_TAPS; t++) reg_write(ADDR_KERNEL + 12'(t), {16'd0, case_kernel[t]}, OK);
  endtask

  task automatic load_kernel();
    load_taps();
    reg_write(ADDR_SHIFT, {27'd0, case_shift}, OK);
  endtask

  task automatic check_kernel();
    for (int t = 0; t < KERNEL_TAPS; t++) reg_expect(ADDR_KERNEL + 12'(t), {16'd0, case_kernel[t]});
    reg_expect(ADDR_SHIFT, {27'd0, case_shift});
  endtask

  task automatic check_cfg_reset_values();
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_SHIFT, 32'd8);
    reg_expect(ADDR_RECORDS, 32'd0);
    for (int t = 0; t < KERNEL_TAPS; t++) reg_expect(ADDR_KERNEL + 12'(t), 32'd0);
  endtask

  // RECORD START AND STOP
  task automatic start_run(output int status, output int latency);
    logic [31:0] rdata;
    if (chip_running) fail("start while the sequence is sent");
    start_from = core_edges;
    start_by = NEVER;
    start_allowed = 1'b1;
    reg_access(1'b1, ADDR_CTRL, 32'd1, status, rdata);
    latency = -1;
    if (status == OK) begin
      expect_run = 1'b1;
      if (!chip_running) start_by = ack_launch_edge + 4;
      while (!chip_running) @(core_tick);
      latency = int'(chip_start_edge - ack_launch_edge);
      if (latency < 0) fail($sformatf("first chip %0d cycles before the acknowledgement of RUN", -latency));
    end else begin
      start_allowed = 1'b0;
      start_by = NEVER;
      if (chip_running) fail("the sequence started on an error response to RUN");
      if (status == ERR) reg_expect(ADDR_CTRL, 32'd0);
    end
  endtask

  task automatic start(output int latency);
    int status;
    start_run(status, latency);
    if (status != OK) fail("the write setting RUN was not acknowledged without error");
  endtask

  task automatic stop();
    if (chip_running) begin
      stop_allowed = 1'b1;
      stop_by = NEVER;
    end
    reg_write(ADDR_CTRL, 32'd0, OK);
    expect_run = 1'b0;
    if (chip_running) begin
      stop_by = ack_launch_edge + 4;
      while (chip_running) @(core_tick);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint limit;
    limit = core_edges + 6 * RECORD_CYCLES;
    do begin
      wait_cfg(32);
      read_status(status);
      if (core_edges > limit) fail($sformatf("STATUS still %08h long after the stop", status));
    end while (status[1:0] != 2'b00);
  endtask

  task automatic wait_records(int total);
    longint limit;
    limit = core_edges + 4 * RECORD_CYCLES;
    while (records_complete < total) begin
      @(cfg_tick);
      if (core_edges > limit) fail($sformatf("%0d records of %0d after %0d clk_core cycles", records_complete, total,
                                             4 * RECORD_CYCLES));
    end
  endtask

  // Runs the records of the current start up to record count-1, stops in the middle of the next
  // record, waits for the reports and for the ranger to go idle.
  task automatic finish_records(int count, int total);
    wait_core_until(chip_start_edge + longint'(16 * count + 9) * CHIPS);
    stop();
    wait_records(total);
    wait_idle();
  endtask

  // RESETS
  task automatic note_core_fall();
    core_fall = core_edges;
    core_pulse_on = 1'b1;
    if (chip_running && stop_by > core_fall + 2) begin
      stop_allowed = 1'b1;
      stop_by = core_fall + 2;
    end
    start_allowed = 1'b0;
    start_by = NEVER;
  endtask

  task automatic note_core_rise();
    core_rise = core_edges;
    core_pulse_on = 1'b0;
    if (expect_run && rst_cfg_n) begin
      start_allowed = 1'b1;
      start_from = core_rise + 3;
      start_by = core_rise + 8;
    end
  endtask

  task automatic note_cfg_fall();
    cfg_fall = cfg_edges;
    cfg_rise = NEVER;
    cfg_pulse_on = 1'b1;
    if (chip_running) stop_allowed = 1'b1;
    start_allowed = 1'b0;
    start_by = NEVER;
    expect_run = 1'b0;
  endtask

  task automatic note_cfg_rise();
    cfg_rise = cfg_edges;
    cfg_pulse_on = 1'b0;
  endtask

  // Pulses the chosen resets from this clk_smp falling edge, each for exactly its minimum length.
  task automatic reset_pulse(bit core, bit cfg);
    if (cfg) begin
      rst_cfg_n = 1'b0;
      note_cfg_fall();
    end
    if (core) begin
      rst_core_n = 1'b0;
      note_core_fall();
    end
    for (int i = 1; i <= (cfg ? 16 : 8); i++) begin
      @(negedge clk_smp);
      if (core && i == 8) begin
        rst_core_n = 1'b1;
        note_core_rise();
      end
      if (cfg && i == 16) begin
        rst_cfg_n = 1'b1;
        note_cfg_rise();
      end
    end
  endtask

  // Returns at the drive point of the first cycle after the release of the chosen resets.
  task automatic wait_release(bit core, bit cfg);
    if (cfg) while (cfg_edges < cfg_rise + 2) @(cfg_tick);
    if (core) while (core_edges < core_rise + 2) @(cfg_tick);
  endtask

  task automatic power_on();
    while (cfg_edges < cfg_fall + 4 || core_edges < core_fall + 8) @(negedge clk_smp);
    monitors_on = 1'b1;
    repeat (random_range(0, 3)) @(negedge clk_smp);
    rst_core_n = 1'b1;
    note_core_rise();
    rst_cfg_n = 1'b1;
    note_cfg_rise();
    wait_release(1'b1, 1'b1);
  endtask

  task automatic bring_up(string name);
    open_case(name);
    power_on();
    load_table();
    load_kernel();
  endtask

  // DECONVOLVER DEPTH
  // Specification, Deconvolver: from the window read of word 0 to the write of word 0 of the next
  // estimate, 22 + KERNEL_TAPS clk_core cycles, one more for an odd tap count (28, 28 and 30 at
  // 5, 6 and 7 taps). The bound of at most 40 cycles is checked as well.
  localparam int DECONV_DEPTH = 22 + KERNEL_TAPS + KERNEL_TAPS % 2;

  function automatic void check_depth(logic [31:0] depth);
    if (depth == 0 || depth > 40) fail($sformatf("DECONV_DEPTH reads %0d, not 1 to 40", depth));
    if (depth != DECONV_DEPTH)
      fail($sformatf("DECONV_DEPTH reads %0d, the specification gives %0d for %0d taps", depth, DECONV_DEPTH,
                     KERNEL_TAPS));
  endfunction

  // RUN: WORKLOAD
  task automatic test_workload();
    int latency;
    longint interval;
    logic [31:0] depth;
    bring_up("workload");
    ready_mode = READY_HIGH;
    start(latency);
    finish_records(3, 3);
    if (record_numbers.size() != 3 || record_numbers[0] != 0 || record_numbers[1] != 1 || record_numbers[2] != 2)
      fail("records 0, 1, 2 not received in order");
    interval = 0;
    for (int i = 1; i < 3; i++)
      if (record_ends[i] - record_ends[i - 1] > interval) interval = record_ends[i] - record_ends[i - 1];
    reg_read(ADDR_DEPTH, OK, depth);
    check_depth(depth);
    reg_expect(ADDR_RECORDS, 32'd3);
    reg_expect(ADDR_DROPS, 32'd0);
    $display("FIGURE record_cycles %0d", interval);
    $display("FIGURE deconv_depth_cycles %0d", depth);
  endtask

  // RUN: DROPS
  // RECORDS and DROPS are read over and over while records complete and drop. A read that meets
  // an update returns the count before or after it, so RECORDS lies between the counts at the
  // request and at the acknowledgement, and DROPS never falls.
  task automatic poll_counts(longint until_edge, inout logic [31:0] drops_seen, inout int reads);
    logic [31:0] rdata;
    int low;
    while (core_edges < until_edge) begin
      low = records_counted;
      reg_read(ADDR_RECORDS, OK, rdata);
      if (rdata < low || rdata > records_counted)
        fail($sformatf("RECORDS reads %0d, the port completed %0d to %0d records during the read", rdata, low,
                       records_counted));
      reg_read(ADDR_DROPS, OK, rdata);
      if (rdata < drops_seen) fail($sformatf("DROPS fell from %0d to %0d", drops_seen, rdata));
      drops_seen = rdata;
      reads = reads + 2;
    end
  endtask

  task automatic test_drops();
    int latency;
    logic [31:0] drops;
    logic [31:0] drops_seen;
    int reads;
    int received;
    bring_up("drops");
    ready_mode = READY_RANDOM;
    start(latency);
    drops_seen = 32'd0;
    reads = 0;
    poll_counts(chip_start_edge + longint'(16 + 1) * CHIPS, drops_seen, reads);
    while (records_complete < 1) poll_counts(core_edges + 1, drops_seen, reads);
    ready_mode = READY_LOW;
    poll_counts(chip_start_edge + longint'(16 * 6 + 9) * CHIPS, drops_seen, reads);
    stop();
    stretch_low_min = 200;
    stretch_low_max = 1000;
    stretch_high_min = 300;
    stretch_high_max = 1500;
    ready_mode = READY_STRETCH;
    wait_idle();
    received = record_numbers.size();
    for (int i = 1; i < received; i++)
      if (record_numbers[i] <= record_numbers[i - 1]) fail("record numbers do not increase");
    reg_read(ADDR_DROPS, OK, drops);
    if (drops < drops_seen) fail($sformatf("DROPS fell from %0d to %0d", drops_seen, drops));
    $display("drops: %0d records received, DROPS %0d, %0d reads of RECORDS and DROPS while running", received, drops,
             reads);
    if (drops == 0) fail("no record was dropped");
    if (received < 2) fail("fewer than two records received");
    if (drops + received != 6) fail($sformatf("%0d received and %0d dropped of 6", received, drops));
    reg_expect(ADDR_RECORDS, received);
  endtask

  // RUN: REGISTERS
  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] addr;
    logic [31:0] rdata;
    logic [15:0] tap;
    int status;
    int latency;
    open_case("workload");
    power_on();
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_SHIFT, 32'd8);
    reg_expect(ADDR_RECORDS, 32'd0);
    reg_expect(ADDR_DROPS, 32'd0);
    reg_expect(ADDR_DEPTH, 32'd0);
    for (int t = 0; t < KERNEL_TAPS; t++) reg_expect(ADDR_KERNEL + 12'(t), 32'd0);
    // UNMAPPED ADDRESSES
    unmapped = '{12'h006, 12'h007, 12'h008, 12'h010, 12'h03f, 12'h048, 12'h07f, 12'h080, 12'h100, 12'h200,
                 12'h3ff, 12'h800, 12'h801, 12'hbff, 12'hc00, 12'hfff};
    for (int t = KERNEL_TAPS; t < 8; t++) unmapped.push_back(ADDR_KERNEL + 12'(t));
    for (int i = 0; i < 8; i++) begin
      addr = 12'(random_word());
      if (addr >= 12'h006 && addr < 12'h040 || addr >= 12'h048 && addr < 12'h400 || addr >= 12'h800)
        unmapped.push_back(addr);
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], ERR, rdata);
      reg_write(unmapped[i], random_word(), ERR);
    end
    // READ-ONLY REGISTERS
    reg_write(ADDR_STATUS, 32'hffff_ffff, ERR);
    reg_write(ADDR_RECORDS, 32'hffff_ffff, ERR);
    reg_write(ADDR_DROPS, 32'hffff_ffff, ERR);
    reg_write(ADDR_DEPTH, 32'hffff_ffff, ERR);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_RECORDS, 32'd0);
    reg_expect(ADDR_DROPS, 32'd0);
    reg_expect(ADDR_DEPTH, 32'd0);
    // UNUSED FIELDS
    reg_write(ADDR_CTRL, 32'hffff_fffe, OK);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_write(ADDR_SHIFT, 32'hffff_ffe5, OK);
    reg_expect(ADDR_SHIFT, 32'h0000_0005);
    reg_write(ADDR_SHIFT, 32'h0000_001a, OK);
    reg_expect(ADDR_SHIFT, 32'h0000_001a);
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      tap = 16'(random_word());
      reg_write(ADDR_KERNEL + 12'(t), {16'hffff, tap}, OK);
      reg_expect(ADDR_KERNEL + 12'(t), {16'd0, tap});
    end
    // TABLE AND KERNEL
    load_table();
    check_table();
    load_kernel();
    check_kernel();
    // ACCESSES WHILE RUNNING
    ready_mode = READY_HIGH;
    start(latency);
    read_status(rdata);
    if (rdata[2:0] != 3'b011) fail($sformatf("STATUS reads %08h while running", rdata));
    reg_write(ADDR_CTRL, 32'd1, OK);
    reg_expect(ADDR_CTRL, 32'd1);
    for (int i = 0; i < 4; i++) begin
      addr = ADDR_TABLE + 12'(random_range(0, WORDS - 1));
      reg_read(addr, ERR, rdata);
      reg_write(addr, ~table_words[addr - ADDR_TABLE] & 32'h03ff_03ff, ERR);
    end
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      reg_read(ADDR_KERNEL + 12'(t), ERR, rdata);
      reg_write(ADDR_KERNEL + 12'(t), {16'd0, ~case_kernel[t]}, ERR);
    end
    reg_write(ADDR_SHIFT, {27'd0, ~case_shift}, ERR);
    reg_read(ADDR_SHIFT, ERR, rdata);
    reg_expect(ADDR_DROPS, 32'd0);
    reg_expect(ADDR_RECORDS, 32'd0);
    reg_read(ADDR_DEPTH, OK, rdata);
    // ACCESSES DURING THE DRAIN
    wait_core_until(chip_start_edge + longint'(25) * CHIPS);
    stop();
    read_status(rdata);
    if (rdata[2:0] != 3'b010) fail($sformatf("STATUS reads %08h during the drain", rdata));
    reg_write(ADDR_TABLE + 12'd17, ~table_words[17] & 32'h03ff_03ff, ERR);
    reg_read(ADDR_TABLE + 12'd17, ERR, rdata);
    reg_write(ADDR_KERNEL, 32'd0, ERR);
    reg_read(ADDR_KERNEL, ERR, rdata);
    reg_write(ADDR_SHIFT, 32'd0, ERR);
    reg_read(ADDR_SHIFT, ERR, rdata);
    wait_records(1);
    wait_idle();
    // NO EFFECT OF THE REFUSED ACCESSES
    reg_expect(ADDR_STATUS, 32'd0);
    if (record_numbers.size() != 1 || record_numbers[0] != 0) fail("record 0 not received alone");
    reg_expect(ADDR_RECORDS, 32'd1);
    reg_expect(ADDR_DROPS, 32'd0);
    reg_read(ADDR_DEPTH, OK, rdata);
    check_depth(rdata);
    check_kernel();
    check_table();
  endtask

  // RUNS: RESET_CORE, RESET_CFG, RESET_BOTH
  task automatic table_write_sweep(bit core, bit cfg);
    logic [31:0] allow_a [0:WORDS-1];
    logic [31:0] allow_b [0:WORDS-1];
    bit touched [0:WORDS-1];
    logic [31:0] rdata;
    logic [31:0] fresh;
    int status;
    int span;
    int latency;
    int k;
    int answers [3];
    for (int i = 0; i < WORDS; i++) begin
      allow_a[i] = table_words[i];
      allow_b[i] = table_words[i];
      touched[i] = 1'b0;
    end
    reg_write(ADDR_TABLE + 12'd5, table_words[5], OK);
    latency = host_latency;
    span = 4 * (host_latency + 2);
    answers = '{0, 0, 0};
    for (int s = 0; s < span; s++) begin
      k = (s * 41 + 7) % WORDS;
      fresh = ~table_words[k] & 32'h03ff_03ff;
      touched[k] = 1'b1;
      fork
        reg_access(1'b1, ADDR_TABLE + 12'(k), fresh, status, rdata);
        begin
          repeat (s) @(negedge clk_smp);
          reset_pulse(core, cfg);
        end
      join
      answers[status]++;
      // A write cut by a reset holds the old or the new word, whether answered with an error or
      // not answered at all.
      if (status == OK) begin
        allow_a[k] = fresh;
        allow_b[k] = fresh;
      end else begin
        allow_b[k] = fresh;
      end
      wait_release(core, cfg);
      reg_access(1'b0, ADDR_TABLE + 12'(k), 32'd0, status, rdata);
      if (status == CUT) fail("access in the first cycle after release not answered");
      if (status == OK) begin
        if (rdata != allow_a[k] && rdata != allow_b[k])
          fail($sformatf("TABLE[%0d] reads %08h after a reset in cycle %0d of its write of %08h (was %08h)",
                         k, rdata, s, fresh, table_words[k]));
        allow_a[k] = rdata;
        allow_b[k] = rdata;
      end
    end
    $display("table write cut in %0d clk_smp cycles (latency %0d): %0d ok, %0d error, %0d not answered", span,
             latency, answers[OK], answers[ERR], answers[CUT]);
    for (int i = 0; i < WORDS; i++) begin
      reg_read(ADDR_TABLE + 12'(i), OK, rdata);
      if (rdata != allow_a[i] && rdata != allow_b[i])
        fail($sformatf("TABLE[%0d] reads %08h after the reset sweep, expected %08h%s", i, rdata, allow_a[i],
                       allow_a[i] == allow_b[i] ? "" : $sformatf(" or %08h", allow_b[i])));
    end
    for (int i = 0; i < WORDS; i++)
      if (touched[i]) reg_write(ADDR_TABLE + 12'(i), table_words[i], OK);
    if (cfg) begin
      check_cfg_reset_values();
      load_kernel();
    end else begin
      check_kernel();
      reg_expect(ADDR_CTRL, 32'd0);
    end
  endtask

  // A register access that needs clk_core state, around a pulse of rst_core_n alone, is refused
  // exactly when its acknowledgement is launched from the third clk_core edge after the fall to
  // the third after the rise: the register port sees the record reset one edge late.
  // Request to acknowledgement of a register access is 2 clk_cfg cycles; a RUN write's first chip
  // follows 2 clk_core cycles later. The short sweeps cover 6 clk_cfg cycles from the request.
  localparam int SHORT_SPAN = 24;

  function automatic bit core_refuses(longint ack);
    return ack >= core_fall + 3 && ack <= core_rise + 3;
  endfunction

  task automatic table_read_sweep(bit core, bit cfg);
    logic [31:0] rdata;
    int status;
    int span;
    int k;
    int answers [3];
    reg_expect(ADDR_TABLE + 12'd5, table_words[5]);
    span = 4 * (host_latency + 2);
    answers = '{0, 0, 0};
    for (int s = 0; s < span; s++) begin
      k = (s * 37 + 11) % WORDS;
      @(cfg_tick);
      fork
        reg_access(1'b0, ADDR_TABLE + 12'(k), 32'd0, status, rdata);
        begin
          repeat (s) @(negedge clk_smp);
          reset_pulse(core, cfg);
        end
      join
      answers[status]++;
      if (status == OK && rdata != table_words[k])
        fail($sformatf("TABLE[%0d] read cut by a reset in cycle %0d returned %08h, the word is %08h", k, s, rdata,
                       table_words[k]));
      if (!cfg && status == CUT) fail($sformatf("table read cut by rst_core_n in cycle %0d not answered", s));
      wait_release(core, cfg);
      reg_access(1'b0, ADDR_TABLE + 12'(k), 32'd0, status, rdata);
      if (status == CUT) fail("table read in the first cycle after release not answered");
      if (status == OK && rdata != table_words[k])
        fail($sformatf("TABLE[%0d] reads %08h after a read cut in cycle %0d, the word is %08h", k, rdata, s,
                       table_words[k]));
    end
    $display("table read cut in %0d clk_smp cycles: %0d ok, %0d error, %0d not answered", span, answers[OK],
             answers[ERR], answers[CUT]);
  endtask

  task automatic core_read_sweep(bit core, bit cfg);
    logic [31:0] rdata;
    int status;
    int span;
    longint ack;
    int answers [3];
    span = SHORT_SPAN;
    answers = '{0, 0, 0};
    for (int s = 0; s < span; s++) begin
      @(cfg_tick);
      fork
        reg_access(1'b0, ADDR_DROPS, 32'd0, status, rdata);
        begin
          repeat (s) @(negedge clk_smp);
          reset_pulse(core, cfg);
        end
      join
      ack = ack_launch_edge;
      answers[status]++;
      if (status == OK && rdata != 32'd0) fail($sformatf("DROPS reads %08h around a reset, expected 0", rdata));
      if (!cfg && status == CUT) fail($sformatf("DROPS read cut by rst_core_n in cycle %0d not answered", s));
      if (core && !cfg && (status == ERR) != core_refuses(ack))
        fail($sformatf("DROPS read acknowledged at clk_core edge %0d answered %s; rst_core_n fell after edge %0d, rose after edge %0d",
                       ack, status_text(status), core_fall, core_rise));
      wait_release(core, cfg);
    end
    $display("DROPS read cut in %0d clk_smp cycles: %0d ok, %0d error, %0d not answered", span, answers[OK],
             answers[ERR], answers[CUT]);
  endtask

  // A write setting RUN cut by the reset. Chip starts are logged while the write and the reset
  // race, and judged afterwards: only after an acknowledgement without error or the release of
  // rst_core_n alone, never while a reset is in effect, and CTRL.RUN and the chip agree after.
  task automatic run_write_sweep(bit core, bit cfg);
    logic [31:0] rdata;
    int status;
    int span;
    longint ack;
    longint edge_n;
    int answers [3];
    span = SHORT_SPAN;
    answers = '{0, 0, 0};
    for (int s = 0; s < span; s++) begin
      @(cfg_tick);
      race_starts.delete();
      race_open = 1'b1;
      fork
        reg_access(1'b1, ADDR_CTRL, 32'd1, status, rdata);
        begin
          repeat (s) @(negedge clk_smp);
          reset_pulse(core, cfg);
        end
      join
      ack = ack_launch_edge;
      answers[status]++;
      if (!cfg && status == CUT) fail($sformatf("RUN write cut by rst_core_n in cycle %0d not answered", s));
      if (core && !cfg && (status == ERR) != core_refuses(ack))
        fail($sformatf("RUN write acknowledged at clk_core edge %0d answered %s; rst_core_n fell after edge %0d, rose after edge %0d",
                       ack, status_text(status), core_fall, core_rise));
      wait_release(core, cfg);
      reg_read(ADDR_CTRL, OK, rdata);
      if (rdata[0] != (status == OK && !cfg))
        fail($sformatf("CTRL reads %08h after a RUN write answered %s and a reset (core %0d, cfg %0d) in cycle %0d",
                       rdata, status_text(status), core, cfg, s));
      wait_core_until((ack > core_rise ? ack : core_rise) + 12);
      if (chip_running != rdata[0])
        fail($sformatf("seq_chip_o %s with CTRL.RUN at %0d after the reset", chip_running ? "runs" : "is stopped",
                       rdata[0]));
      race_open = 1'b0;
      foreach (race_starts[i]) begin
        edge_n = race_starts[i];
        if (status == ERR) fail($sformatf("first chip at clk_core edge %0d after RUN was refused", edge_n));
        if (status == OK && edge_n <= ack)
          fail($sformatf("first chip at clk_core edge %0d, RUN acknowledged at %0d", edge_n, ack));
        if (core && edge_n >= core_fall + 2 && edge_n <= core_rise + 2)
          fail($sformatf("first chip at clk_core edge %0d while rst_core_n is in effect", edge_n));
        if (cfg && edge_n > cfg_effect_core)
          fail($sformatf("first chip at clk_core edge %0d after rst_cfg_n took effect at %0d", edge_n, cfg_effect_core));
      end
      if (chip_running) stop();
      expect_run = 1'b0;
      wait_idle();
    end
    $display("RUN write cut in %0d clk_smp cycles: %0d ok, %0d error, %0d not answered", span, answers[OK],
             answers[ERR], answers[CUT]);
  endtask

  task automatic long_core_reset();
    logic [31:0] rdata;
    int status;
    int latency;
    @(negedge clk_smp);
    rst_core_n = 1'b0;
    note_core_fall();
    wait_cfg(6);
    read_status(rdata);
    if (rdata[2:0] != 3'b100) fail($sformatf("STATUS reads %08h while rst_core_n is held", rdata));
    reg_read(ADDR_DROPS, ERR, rdata);
    reg_read(ADDR_DEPTH, ERR, rdata);
    reg_read(ADDR_TABLE + 12'd3, ERR, rdata);
    reg_write(ADDR_TABLE + 12'd3, ~table_words[3] & 32'h03ff_03ff, ERR);
    start_run(status, latency);
    if (status != ERR) fail("RUN set while rst_core_n is held was not refused");
    check_kernel();
    @(negedge clk_smp);
    rst_core_n = 1'b1;
    note_core_rise();
    wait_release(1'b1, 1'b0);
    wait_cfg(8);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_TABLE + 12'd3, table_words[3]);
    reg_expect(ADDR_CTRL, 32'd0);
  endtask

  // RUN written in the first cycle after the release, in each of the four clk_smp phases.
  task automatic start_after_release(bit core, bit cfg);
    int status;
    int latency;
    for (int phase = 0; phase < 4; phase++) begin
      @(cfg_tick);
      repeat (phase) @(negedge clk_smp);
      reset_pulse(core, cfg);
      wait_release(core, cfg);
      start_run(status, latency);
      if (status == CUT) fail("RUN written after the release not answered");
      if (status == OK) $display("start in the first cycle after release, phase %0d: first chip after %0d cycles", phase,
                                 latency);
      else $display("start in the first cycle after release, phase %0d: error response", phase);
      if (status == OK) begin
        wait_core_until(core_edges + 200);
        stop();
        wait_idle();
      end
    end
    if (cfg) load_kernel();
  endtask

  task automatic restart_after(bit core, bit cfg);
    int latency;
    if (cfg) begin
      wait_release(core, cfg);
      load_kernel();
      start(latency);
    end else begin
      while (!chip_running) @(core_tick);
    end
  endtask

  // A reset while a record is on the report port, at a random beat, in the given clk_smp phase
  // after a clk_cfg_o edge, with ready toggling at random, alternating, high, or held low.
  task automatic report_reset(bit core, bit cfg, int mode, int phase, bit parity = 1'b0);
    string ready_text;
    bit hold_ready_low;
    int target;
    int before_aborted;
    int before_complete;
    longint limit;
    target = random_range(0, CHIPS - 1);
    hold_ready_low = mode == READY_LOW;
    ready_mode = hold_ready_low ? READY_RANDOM : mode;
    limit = core_edges + 4 * RECORD_CYCLES;
    while (beat_index < target) begin
      @(cfg_tick);
      if (core_edges > limit) fail("no record reached the report port");
    end
    if (hold_ready_low) begin
      ready_mode = READY_MANUAL;
      rpt_ready_i = 1'b0;
      while (!rpt_valid_o) @(cfg_tick);
      wait_cfg(random_range(0, 4));
    end
    @(cfg_tick);
    // The ready level at the first clk_cfg edge after the reset takes effect follows the parity.
    if (mode == READY_ALTERNATE) while (rpt_ready_i != parity) @(cfg_tick);
    repeat (phase) @(negedge clk_smp);
    before_aborted = records_aborted;
    before_complete = records_complete;
    case (mode)
      READY_LOW: ready_text = "low";
      READY_HIGH: ready_text = "high";
      READY_ALTERNATE: ready_text = "alternating";
      default: ready_text = "toggling";
    endcase
    $display("reset (core %0d, cfg %0d) in phase %0d at data beat %0d of record %0d, ready %s", core, cfg, phase,
             beat_index, record_number, ready_text);
    reset_pulse(core, cfg);
    if (hold_ready_low) begin
      wait_cfg(8);
      ready_mode = READY_RANDOM;
    end
    wait_cfg(40);
    if (core && !cfg) begin
      if (records_aborted == before_aborted && records_complete == before_complete)
        fail("the record on the report port was neither completed nor closed after rst_core_n");
      if (abort_state != 0) fail("no closing beat after rst_core_n");
    end
    if (beat_index >= 0) fail("the record on the report port went on after the reset");
    restart_after(core, cfg);
  endtask

  // rst_core_n with a beat offered and ready low, the beat taken, then rst_cfg_n while the closing
  // beat is offered: the port goes to its reset values and the closing beat is never taken.
  task automatic closing_then_cfg_reset();
    int previous_aborted;
    longint limit;
    limit = core_edges + 4 * RECORD_CYCLES;
    ready_mode = READY_RANDOM;
    while (beat_index < 100) begin
      @(cfg_tick);
      if (core_edges > limit) fail("no record reached the report port");
    end
    ready_mode = READY_MANUAL;
    rpt_ready_i = 1'b0;
    while (!rpt_valid_o) @(cfg_tick);
    @(negedge clk_smp);
    reset_pulse(1'b1, 1'b0);
    wait_cfg(8);
    if (!rpt_valid_o || rpt_abort_o) fail("the offered beat was withdrawn after rst_core_n");
    rpt_ready_i = 1'b1;
    @(cfg_tick);
    rpt_ready_i = 1'b0;
    wait_cfg(6);
    if (!rpt_valid_o || !rpt_last_o || !rpt_abort_o || abort_state != 2)
      fail("no closing beat offered after rst_core_n");
    previous_aborted = records_aborted;
    @(negedge clk_smp);
    $display("rst_cfg_n with the closing beat offered");
    reset_pulse(1'b0, 1'b1);
    ready_mode = READY_RANDOM;
    wait_cfg(40);
    if (records_aborted != previous_aborted || abort_state != 0) fail("the closing beat was taken after rst_cfg_n");
    restart_after(1'b0, 1'b1);
  endtask

  // rst_core_n held while a cut record's beat is offered with ready low and RUN cleared: STATUS.BUSY
  // reads 1 in the reset and after its release until the closing beat is taken, so SHIFT is
  // refused throughout, and then reads 0.
  task automatic busy_through_cut();
    logic [31:0] rdata;
    longint limit;
    int latency;
    limit = core_edges + 4 * RECORD_CYCLES;
    ready_mode = READY_RANDOM;
    while (beat_index < 100) begin
      @(cfg_tick);
      if (core_edges > limit) fail("no record reached the report port");
    end
    ready_mode = READY_MANUAL;
    rpt_ready_i = 1'b0;
    while (!rpt_valid_o) @(cfg_tick);
    stop();
    @(negedge clk_smp);
    rst_core_n = 1'b0;
    note_core_fall();
    wait_cfg(6);
    read_status(rdata);
    if (rdata[2:0] != 3'b110) fail($sformatf("STATUS reads %08h in rst_core_n with a cut record's beat offered", rdata));
    reg_read(ADDR_SHIFT, ERR, rdata);
    @(negedge clk_smp);
    rst_core_n = 1'b1;
    note_core_rise();
    wait_release(1'b1, 1'b0);
    wait_cfg(8);
    read_status(rdata);
    if (rdata[2:0] != 3'b010) fail($sformatf("STATUS reads %08h after rst_core_n with the closing beat to come", rdata));
    reg_read(ADDR_SHIFT, ERR, rdata);
    ready_mode = READY_RANDOM;
    wait_idle();
    reg_expect(ADDR_SHIFT, {27'd0, case_shift});
    start(latency);
  endtask

  // rst_cfg_n alone in the middle of a record run at the case's SHIFT (7 for drops), then a
  // record with only the taps loaded: SHIFT reads its reset value 8, and the record's header and
  // data equal the case at that shift.
  task automatic shift_after_cfg_reset();
    int latency;
    int previous;
    ready_mode = READY_RANDOM;
    reg_expect(ADDR_SHIFT, {27'd0, case_shift});
    if (case_shift == SHIFT_RESET) fail($sformatf("case %s runs at the reset value of SHIFT", case_name));
    start(latency);
    wait_core_until(chip_start_edge + random_range(500, 2 * RECORD_CYCLES));
    repeat (random_range(0, 3)) @(negedge clk_smp);
    $display("rst_cfg_n at clk_core cycle %0d of a record start with SHIFT %0d", core_edges - chip_start_edge,
             case_shift);
    reset_pulse(1'b0, 1'b1);
    wait_release(1'b0, 1'b1);
    reg_expect(ADDR_SHIFT, {27'd0, SHIFT_RESET});
    open_case("shift8");
    if (case_shift != SHIFT_RESET) fail($sformatf("case shift8 runs at SHIFT %0d", case_shift));
    load_taps();
    previous = records_complete;
    start(latency);
    finish_records(1, previous + 1);
    if (record_numbers.size() != previous + 1 || record_numbers[previous] != 0)
      fail("expected record 0 alone after rst_cfg_n");
    $display("record 0 after rst_cfg_n carries SHIFT %0d", SHIFT_RESET);
  endtask

  task automatic test_reset(bit core, bit cfg);
    int latency;
    logic [31:0] rdata;
    bring_up("workload");
    table_write_sweep(core, cfg);
    table_read_sweep(core, cfg);
    core_read_sweep(core, cfg);
    run_write_sweep(core, cfg);
    if (cfg) load_kernel();
    if (core && !cfg) long_core_reset();
    start_after_release(core, cfg);
    // MID-RECORD
    ready_mode = READY_RANDOM;
    start(latency);
    wait_core_until(core_edges + random_range(500, 2 * RECORD_CYCLES));
    repeat (random_range(0, 3)) @(negedge clk_smp);
    reset_pulse(core, cfg);
    restart_after(core, cfg);
    // ON THE REPORT PORT
    for (int phase = 0; phase < 4; phase++) begin
      report_reset(core, cfg, phase[0] ? READY_LOW : READY_RANDOM, phase);
      if (core && !cfg) begin
        report_reset(core, cfg, phase[0] ? READY_RANDOM : READY_LOW, phase);
        report_reset(core, cfg, READY_ALTERNATE, phase, 1'b0);
        report_reset(core, cfg, READY_ALTERNATE, phase, 1'b1);
        report_reset(core, cfg, READY_HIGH, phase);
      end
    end
    if (cfg && !core) closing_then_cfg_reset();
    if (core && !cfg) busy_through_cut();
    // COMPLETE RECORD AFTERWARDS
    ready_mode = READY_RANDOM;
    finish_records(1, records_complete + 1);
    if (record_numbers[record_numbers.size() - 1] != 0) fail("the record after the resets is not record 0");
    reg_expect(ADDR_RECORDS, records_counted);
    reg_expect(ADDR_DROPS, 32'd0);
    // RANDOM START STATES
    open_case("drops");
    load_kernel();
    if (core && cfg) random_state_resets(2, 3, RANDOM_RESETS);
    else random_state_resets(core ? 0 : 1, core ? 0 : 1, RANDOM_RESETS);
    record_after_resets();
    // SHIFT AFTER RST_CFG_N
    if (cfg && !core) shift_after_cfg_reset();
  endtask

  // RUN: RESET_RANDOM
  // Runs with +verilator+rand+reset+2, so that every register of the block and every variable of
  // the bench without an initial value starts at random. power_up_word is such a variable.
  logic [63:0] power_up_word;

  // Both resets for exactly their minimum length, rst_core_n for 8 clk_smp cycles and rst_cfg_n for
  // 16, falling together or rising together. They fall after 12 clk_smp cycles of the random
  // state, or with +power_up=held are low from time 0, so that a register whose clock does not
  // run then sees no falling edge of its reset.
  task automatic power_on_minimum(bit together, bit held);
    if (!held) begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      repeat (12) @(negedge clk_smp);
    end
    for (int i = 0; i < 16; i++) begin
      if (!held && i == 0) begin
        rst_cfg_n = 1'b0;
        note_cfg_fall();
      end
      if (!held && i == (together ? 8 : 0)) begin
        rst_core_n = 1'b0;
        note_core_fall();
      end
      if (!together && i == 8) begin
        rst_core_n = 1'b1;
        note_core_rise();
      end
      @(negedge clk_smp);
    end
    monitors_on = 1'b1;
    if (together) begin
      rst_core_n = 1'b1;
      note_core_rise();
    end
    rst_cfg_n = 1'b1;
    note_cfg_rise();
    wait_release(1'b1, 1'b1);
  endtask

  // rst_cfg_n for its minimum length with rst_core_n inside it for its own, both released together.
  task automatic reset_pulse_aligned();
    rst_cfg_n = 1'b0;
    note_cfg_fall();
    repeat (8) @(negedge clk_smp);
    rst_core_n = 1'b0;
    note_core_fall();
    repeat (8) @(negedge clk_smp);
    rst_core_n = 1'b1;
    note_core_rise();
    rst_cfg_n = 1'b1;
    note_cfg_rise();
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_SHIFT, 32'd8);
    reg_expect(ADDR_RECORDS, 32'd0);
    reg_expect(ADDR_DROPS, 32'd0);
    reg_expect(ADDR_DEPTH, 32'd0);
    for (int t = 0; t < KERNEL_TAPS; t++) reg_expect(ADDR_KERNEL + 12'(t), 32'd0);
  endtask

  // Each pulse follows a run of the current case with a random ready pattern to a random point
  // within five records of the start (accumulation, transform, deconvolution, report port,
  // drops), or to a random data beat on the report port, with a register read in flight. Kinds:
  // 0 rst_core_n, 1 rst_cfg_n, 2 both falling together, 3 both rising together.
  task automatic random_state_resets(int first_kind, int last_kind, int count);
    logic [31:0] rdata;
    int status;
    int latency;
    int kind;
    int k;
    int pulses [4];
    logic [11:0] probe;
    pulses = '{0, 0, 0, 0};
    for (int i = 0; i < count; i++) begin
      kind = first_kind + i % (last_kind - first_kind + 1);
      case (random_range(0, 3))
        0: ready_mode = READY_HIGH;
        1: ready_mode = READY_LOW;
        2: ready_mode = READY_STRETCH;
        default: ready_mode = READY_RANDOM;
      endcase
      if (!chip_running) start(latency);
      if (random_range(0, 2) == 0) begin
        if (ready_mode == READY_LOW || ready_mode == READY_HIGH) ready_mode = READY_RANDOM;
        k = random_range(0, CHIPS - 1);
        while (beat_index < k) begin
          @(cfg_tick);
          if (core_edges > chip_start_edge + 6 * RECORD_CYCLES) fail("no record reached the report port");
        end
      end else begin
        wait_core_until(chip_start_edge + random_range(0, 5 * RECORD_CYCLES));
      end
      repeat (random_range(0, 3)) @(negedge clk_smp);
      $display("reset kind %0d at clk_core cycle %0d of the start, ready mode %0d, data beat %0d", kind,
               core_edges - chip_start_edge, ready_mode, beat_index);
      pulses[kind]++;
      case (random_range(0, 2))
        0: probe = ADDR_STATUS;
        1: probe = ADDR_RECORDS;
        default: probe = ADDR_DROPS;
      endcase
      fork
        reg_access(1'b0, probe, 32'd0, status, rdata);
        begin
          repeat (random_range(0, 12)) @(negedge clk_smp);
          case (kind)
            0: reset_pulse(1'b1, 1'b0);
            1: reset_pulse(1'b0, 1'b1);
            2: reset_pulse(1'b1, 1'b1);
            default: reset_pulse_aligned();
          endcase
        end
      join
      // FIRST CYCLE AFTER THE RELEASE
      wait_release(kind != 1, kind != 0);
      if (kind == 0) begin
        k = random_range(0, WORDS - 1);
        reg_access(1'b0, ADDR_TABLE + 12'(k), 32'd0, status, rdata);
        if (status == CUT) fail("table read in the first cycle after rst_core_n not answered");
        if (status == OK && rdata != table_words[k])
          fail($sformatf("TABLE[%0d] reads %08h after rst_core_n, the word is %08h", k, rdata, table_words[k]));
        reg_expect(ADDR_DROPS, 32'd0);
        reg_expect(ADDR_DEPTH, 32'd0);
        reg_expect(ADDR_RECORDS, records_counted);
        reg_expect(ADDR_CTRL, 32'd1);
        restart_after(1'b1, 1'b0);
      end else begin
        check_reset_values();
        if (chip_running) fail("seq_chip_o runs after rst_cfg_n");
        load_kernel();
      end
    end
    $display("random-state resets: %0d rst_core_n, %0d rst_cfg_n, %0d falling together, %0d rising together",
             pulses[0], pulses[1], pulses[2], pulses[3]);
  endtask

  // A complete record 0 after the resets, then the table.
  task automatic record_after_resets();
    int latency;
    ready_mode = READY_RANDOM;
    if (!chip_running) start(latency);
    finish_records(1, records_complete + 1);
    if (record_numbers[record_numbers.size() - 1] != 0) fail("the record after the resets is not record 0");
    reg_expect(ADDR_RECORDS, records_counted);
    check_table();
  endtask

  localparam int RANDOM_RESETS = 8;

  task automatic test_reset_random();
    if (power_up_word == 64'd0) fail("the block and the bench did not start at random (+verilator+rand+reset+2)");
    open_case("drops");
    power_on_minimum(random_range(0, 1) == 1, $test$plusargs("power_up=held"));
    check_reset_values();
    load_table();
    load_kernel();
    random_state_resets(0, 3, 2 * RANDOM_RESETS);
    record_after_resets();
  endtask

  // SHIFT MODE EXIT
  // Shift mode holds both synchronised resets inactive, and the registers, the synchronisers among
  // them, keep what the chains left (Test mode: leaving shift mode). With the port resets low,
  // leaving shift mode is therefore where both resets fall: each takes effect by the second edge
  // of its clock, and the outputs are not specified before.
  task automatic note_shift_exit();
    note_cfg_fall();
    note_core_fall();
  endtask

  // SHIFT WINDOW
  // In shift mode the root mux selects scan_clk and the dividing gates are open, so each scan_clk
  // rising edge gives one rising edge of clk_core_o and of clk_cfg_o at the same time, and clk_smp
  // gives none (Test mode). The mode is entered and left at a clk_smp falling edge with scan_clk
  // low, so the root clock gets no extra edge. The first scan_clk edge comes 1 ns after the 8th
  // clk_smp falling edge in shift mode, the next ones a scan_clk period (40 ns) apart.
  localparam real SCAN_PERIOD_NS = 40.0;

  task automatic shift_window(int pulses);
    longint core_before;
    longint cfg_before;
    realtime rise;
    @(negedge clk_smp);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_before = core_edges;
    cfg_before = cfg_edges;
    repeat (8) @(negedge clk_smp);
    if (core_edges != core_before || cfg_edges != cfg_before)
      fail("clk_core_o or clk_cfg_o rose from clk_smp in shift mode");
    for (int i = 1; i <= pulses; i++) begin
      #(i == 1 ? 1.0 : SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      rise = $realtime;
      #1.0;
      if (core_edges != core_before + i || core_rise_time != rise)
        fail($sformatf("clk_core_o did not rise once with scan_clk rising edge %0d in shift mode", i));
      if (cfg_edges != cfg_before + i || cfg_rise_time != rise)
        fail($sformatf("clk_cfg_o did not rise once with scan_clk rising edge %0d in shift mode", i));
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      scan_clk = 1'b0;
    end
    repeat (8) @(negedge clk_smp);
    if (core_edges != core_before + pulses || cfg_edges != cfg_before + pulses)
      fail("clk_core_o or clk_cfg_o rose in shift mode without a scan_clk edge");
    scan_mode = 1'b0;
    scan_en = 1'b0;
    note_shift_exit();
    $display("shift mode: %0d scan_clk rising edges, %0d of clk_core_o, %0d of clk_cfg_o", pulses,
             core_edges - core_before, cfg_edges - cfg_before);
  endtask

  // RUN: SHIFT
  // Shift mode as the shift constraints hold it (scan_mode and scan_en high) for SHIFT_PULSES
  // scan_clk periods (Test mode: in shift mode every clock gate is open). The port resets are low
  // from time 0, and the block is reset after the window: the monitors start once the resets
  // have been in effect from the exit for their minimum length.
  localparam int SHIFT_PULSES = 32;

  task automatic test_shift();
    shift_window(SHIFT_PULSES);
    power_on();
    check_cfg_reset_values();
  endtask

  // RUN: PHASES
  task automatic test_phases();
    int latency [0:3];
    int worst;
    int best;
    // One pulse checks the clock path; the resets then count from the exit.
    shift_window(1);
    bring_up("workload");
    ready_mode = READY_HIGH;
    for (int phase = 0; phase < 4; phase++) begin
      @(cfg_tick);
      repeat (phase) @(negedge clk_smp);
      rst_cfg_n = 1'b0;
      note_cfg_fall();
      repeat (8) @(negedge clk_smp);
      rst_core_n = 1'b0;
      note_core_fall();
      repeat (8) @(negedge clk_smp);
      rst_core_n = 1'b1;
      note_core_rise();
      rst_cfg_n = 1'b1;
      note_cfg_rise();
      wait_release(1'b1, 1'b1);
      load_kernel();
      start(latency[phase]);
      $display("phase %0d: first chip %0d clk_core cycles after the acknowledgement", phase, latency[phase]);
      if (phase < 3) begin
        wait_core_until(core_edges + 3000);
        stop();
        wait_idle();
      end
    end
    finish_records(1, 1);
    worst = latency[0];
    best = latency[0];
    for (int phase = 1; phase < 4; phase++) begin
      if (latency[phase] > worst) worst = latency[phase];
      if (latency[phase] < best) best = latency[phase];
    end
    $display("FIGURE start_chip_cycles %0d", worst);
    $display("FIGURE start_chip_spread_cycles %0d", worst - best);
    if (worst > 4) fail($sformatf("first chip %0d cycles after record start", worst));
    if (worst != best) fail($sformatf("start latency differs over the counter phases: %0d to %0d", best, worst));
  endtask

  // RUNS: FAR, SINGLE
  task automatic run_case(string name, bit first);
    int latency;
    int previous;
    if (first) begin
      bring_up(name);
    end else begin
      open_case(name);
      load_kernel();
    end
    ready_mode = READY_RANDOM;
    previous = records_complete;
    start(latency);
    finish_records(case_records, previous + case_records);
    for (int r = 0; r < case_records; r++)
      if (record_numbers[previous + r] != r) fail($sformatf("case %s: record %0d missing", name, r));
  endtask

  // RUN: STOP_START
  // Clears RUN with its acknowledgement launched at the given clk_core edge, driving the request
  // lead edges before it.
  task automatic stop_at(longint target, longint lead);
    longint drive;
    wait_core_until(target - lead);
    drive = core_edges;
    if (drive != target - lead) fail($sformatf("stop request driven at clk_core edge %0d, aimed at %0d", drive,
                                               target - lead));
    stop();
    if (ack_launch_edge != target)
      fail($sformatf("stop acknowledged at clk_core edge %0d, aimed at %0d", ack_launch_edge, target));
  endtask

  // The stop's acknowledgement at clk_core edges around the edge that shows the last chip of
  // record 0: the record is complete, drains and is reported exactly when that chip was sent.
  task automatic stop_at_record_end(longint lead);
    int latency;
    int reported;
    longint last_chip;
    for (int offset = -2; offset <= 2; offset += 2) begin
      start(latency);
      last_chip = chip_start_edge + 17 * CHIPS - 1;
      reported = records_complete;
      stop_at(last_chip + offset, lead);
      wait_idle();
      $display("stop acknowledged %0d clk_core edges from the last chip of record 0: %0d record", offset,
               records_complete - reported);
      if (records_complete - reported != (offset >= 0 ? 1 : 0))
        fail($sformatf("stop acknowledged %0d edges from the last chip of record 0: %0d records reported", offset,
                       records_complete - reported));
      if (offset >= 0 && record_numbers[record_numbers.size() - 1] != 0) fail("the record reported is not record 0");
    end
  endtask

  // SHIFT set to 0, 31 and its reset value 8 between records: before each write the ranger is
  // stopped and idle, and each record is compared with the case of its shift, one scene at the
  // three values.
  task automatic shift_between_records();
    string names [3];
    int latency;
    int previous;
    names = '{"shift0", "shift31", "shift8"};
    foreach (names[i]) begin
      open_case(names[i]);
      reg_expect(ADDR_CTRL, 32'd0);
      reg_expect(ADDR_STATUS, 32'd0);
      reg_write(ADDR_SHIFT, {27'd0, case_shift}, OK);
      reg_expect(ADDR_SHIFT, {27'd0, case_shift});
      previous = records_complete;
      start(latency);
      finish_records(1, previous + 1);
      if (record_numbers.size() != previous + 1 || record_numbers[previous] != 0)
        fail($sformatf("case %s: expected record 0 alone", names[i]));
      $display("SHIFT %0d between records: record 0 of case %s received", case_shift, names[i]);
    end
  endtask

  task automatic test_stop_start();
    int latency;
    longint drive;
    longint lead;
    bring_up("workload");
    ready_mode = READY_HIGH;
    start(latency);
    wait_core_until(chip_start_edge + longint'(17 + 7) * CHIPS + 400);
    drive = core_edges;
    stop();
    lead = ack_launch_edge - drive;
    wait_cfg(20);
    start(latency);
    $display("restart: first chip %0d clk_core cycles after the acknowledgement", latency);
    finish_records(1, 2);
    if (record_numbers.size() != 2 || record_numbers[0] != 0 || record_numbers[1] != 0)
      fail("expected record 0 of each start and nothing else");
    reg_expect(ADDR_RECORDS, 32'd2);
    stop_at_record_end(lead);
    reg_expect(ADDR_RECORDS, 32'd4);
    shift_between_records();
    reg_expect(ADDR_RECORDS, 32'd7);
  endtask

  // RUN: ABORT_LAST
  task automatic offer_beat(int index);
    longint limit;
    limit = core_edges + 4 * RECORD_CYCLES;
    ready_mode = READY_HIGH;
    while (beat_index < index - 16) begin
      @(cfg_tick);
      if (core_edges > limit) fail("no record reached the report port");
    end
    ready_mode = READY_MANUAL;
    forever begin
      rpt_ready_i = rpt_valid_o && beat_index < index;
      @(cfg_tick);
      if (beat_index == index && rpt_valid_o) break;
    end
    rpt_ready_i = 1'b0;
  endtask

  task automatic test_abort_last();
    int latency;
    int before_aborted;
    int before_complete;
    longint before_beats;
    bring_up("workload");
    start(latency);
    offer_beat(CHIPS - 2);
    before_aborted = records_aborted;
    before_complete = records_complete;
    repeat (random_range(0, 3)) @(negedge clk_smp);
    reset_pulse(1'b1, 1'b0);
    wait_cfg(8);
    ready_mode = READY_HIGH;
    wait_cfg(40);
    if (records_aborted != before_aborted + 1 || records_complete != before_complete || aborted_beats != CHIPS - 1)
      fail("reset with data beat 1021 offered: expected that beat and then the closing beat");
    restart_after(1'b1, 1'b0);
    offer_beat(CHIPS - 1);
    before_aborted = records_aborted;
    before_complete = records_complete;
    repeat (random_range(0, 3)) @(negedge clk_smp);
    reset_pulse(1'b1, 1'b0);
    wait_cfg(8);
    ready_mode = READY_HIGH;
    wait_cfg(40);
    if (records_complete != before_complete + 1 || records_aborted != before_aborted)
      fail("reset with the last beat offered: expected the complete record and no closing beat");
    before_beats = beats_taken;
    restart_after(1'b1, 1'b0);
    wait_cfg(500);
    if (beats_taken != before_beats) fail("beats after a record completed under rst_core_n");
    stop();
    wait_idle();
    reg_expect(ADDR_RECORDS, 32'd1);
  endtask

  // RUN SELECTION
  // Each group of runs has its own initial block, so that the simulator's code for one run stays
  // apart from the others and builds in parts.
  localparam int RUN_WORKLOAD = 0;
  localparam int RUN_DROPS = 1;
  localparam int RUN_REGISTERS = 2;
  localparam int RUN_RESET = 3;
  localparam int RUN_PHASES = 4;
  localparam int RUN_CASES = 5;
  localparam int RUN_STOP_START = 6;
  localparam int RUN_ABORT_LAST = 7;
  localparam int RUN_RESET_RANDOM = 8;
  localparam int RUN_SHIFT = 9;

  int selected = -1;
  event run_go;
  event run_done;
  bit reset_core_run = 1'b0;
  bit reset_cfg_run = 1'b0;
  string case_names [$];

  initial begin
    @(run_go);
    if (selected == RUN_WORKLOAD) begin
      test_workload();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_DROPS) begin
      test_drops();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_REGISTERS) begin
      test_registers();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_RESET) begin
      test_reset(reset_core_run, reset_cfg_run);
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_PHASES) begin
      test_phases();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_CASES) begin
      foreach (case_names[i]) run_case(case_names[i], i == 0);
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_STOP_START) begin
      test_stop_start();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_ABORT_LAST) begin
      test_abort_last();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_RESET_RANDOM) begin
      test_reset_random();
      ->run_done;
    end
  end

  initial begin
    @(run_go);
    if (selected == RUN_SHIFT) begin
      test_shift();
      ->run_done;
    end
  end

  initial begin
    string test;
    int seed;
    longint budget;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) rng = 32'h1234_5679 ^ (seed * 32'h9e37_79b1);
    if (rng == 0) rng = 1;
    case (test)
      "drops": budget = 260_000;
      "registers", "far", "phases": budget = 130_000;
      "reset_core": budget = 2_000_000;
      "reset_cfg", "reset_both": budget = 1_000_000;
      "single": budget = 260_000;
      "abort_last": budget = 160_000;
      "stop_start": budget = 450_000;
      "reset_random": budget = 1_500_000;
      default: budget = 140_000;
    endcase
    fork
      begin
        #(budget * 2.0 * period_ns);
        fail($sformatf("watchdog: run %s not finished within %0d clk_core cycles", test, budget));
      end
    join_none
    reset_core_run = test == "reset_core" || test == "reset_both";
    reset_cfg_run = test == "reset_cfg" || test == "reset_both";
    case (test)
      "workload": selected = RUN_WORKLOAD;
      "drops": selected = RUN_DROPS;
      "registers": selected = RUN_REGISTERS;
      "reset_core", "reset_cfg", "reset_both": selected = RUN_RESET;
      "phases": selected = RUN_PHASES;
      "far": begin
        case_names = '{"far"};
        selected = RUN_CASES;
      end
      "single": begin
        case_names = '{"single", "quiet", "saturate"};
        selected = RUN_CASES;
      end
      "stop_start": selected = RUN_STOP_START;
      "abort_last": selected = RUN_ABORT_LAST;
      "reset_random": selected = RUN_RESET_RANDOM;
      "shift": selected = RUN_SHIFT;
      default: fail($sformatf("unknown test %s", test));
    endcase
    // The run's block waits at run_go from time 0; the event is triggered once this block waits.
    fork
      ->run_go;
    join_none
    @(run_done);
    if (chip_running || beat_index >= 0 || abort_state != 0) fail("the run ended with a record open");
    $display("run %s: %0d records, %0d aborted, %0d clk_core cycles", test, records_complete, records_aborted,
             core_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
