// Deconvolver of one record: six Richardson-Lucy iterations from CORR into EST0.
module lwr_deconvolver (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_en_i,
  input  logic [16*lwr_pkg::KERNEL_TAPS-1:0] kernel_i,
  input  logic        corr_full_i,
  input  logic [15:0] corr_record_i,
  input  logic        corr_flag_i,
  output logic        corr_free_o,
  input  logic        cw_req_i,
  input  logic [9:0]  cw_addr_i,
  input  logic [31:0] cw_data_i,
  output logic        corr_req_o,
  output logic        corr_we_o,
  output logic [9:0]  corr_addr_o,
  output logic [31:0] corr_wdata_o,
  input  logic [31:0] corr_rdata_i,
  input  logic        corr_rvalid_i,
  output logic        est0_req_o,
  output logic        est0_we_o,
  output logic [9:0]  est0_addr_o,
  output logic [31:0] est0_wdata_o,
  input  logic [31:0] est0_rdata_i,
  input  logic        est0_rvalid_i,
  output logic        est1_req_o,
  output logic        est1_we_o,
  output logic [9:0]  est1_addr_o,
  output logic [31:0] est1_wdata_o,
  input  logic [31:0] est1_rdata_i,
  input  logic        est1_rvalid_i,
  output logic        est_full_o,
  output logic [15:0] est_record_o,
  output logic [1:0]  est_flags_o,
  input  logic        est_free_i,
  input  logic        er_req_i,
  input  logic [9:0]  er_addr_i,
  output logic [31:0] er_rdata_o,
  output logic        er_rvalid_o,
  output logic        busy_o,
  output logic [7:0]  depth_o
);

  // SCHEDULE
  // Cycle 0 of an iteration reads the first pre-roll word. The window stream reads one word
  // every even cycle; the product stream reads the same memory on the odd cycles. From the
  // second iteration the y stream reads CORR every other cycle and uses each word over two
  // cycles, relying on the wrapper holding read data until the next read.
  localparam int TAPS = lwr_pkg::KERNEL_TAPS;
  localparam int LATENCY = lwr_pkg::MEM_LATENCY;
  localparam int BINS = lwr_pkg::BINS;
  localparam int CHIPS = lwr_pkg::CHIPS;
  localparam int ITERATIONS = lwr_pkg::ITERATIONS;
  localparam int PREROLL = TAPS / 2;
  localparam int FORWARD = 3;
  localparam int DIVIDE = 9;
  localparam int BACKWARD = 3;
  localparam int PRODUCT = 2;
  localparam int ALIGN = (FORWARD + DIVIDE + TAPS + BACKWARD + 1) % 2;
  localparam int RATIO_LATENCY = FORWARD + DIVIDE + TAPS + BACKWARD + ALIGN;
  localparam int WINDOW_LAST = 2 * (PREROLL + CHIPS - 1);
  localparam int FIRST_BIN = LATENCY + 1 + 2 * PREROLL;
  localparam int Y_FIRST = FIRST_BIN + FORWARD - 1 - LATENCY;
  localparam int Y_LAST = Y_FIRST + 2 * (CHIPS - 1);
  localparam int CAPTURE_FIRST = FIRST_BIN + FORWARD + DIVIDE;
  localparam int REPLAY_FIRST = CAPTURE_FIRST + BINS;
  localparam int PRODUCT_FIRST = FIRST_BIN + RATIO_LATENCY - 1 - LATENCY;
  localparam int PRODUCT_LAST = PRODUCT_FIRST + 2 * (CHIPS - 1);
  localparam int WRITE_FIRST = FIRST_BIN + 1 + RATIO_LATENCY + PRODUCT;
  localparam int ITERATION_LAST = WRITE_FIRST + 2 * (CHIPS - 1);
  localparam logic WINDOW_PARITY = 1'(LATENCY % 2);
  localparam logic Y_PARITY = 1'(Y_FIRST % 2);
  localparam logic Y_LOW_PARITY = 1'((FIRST_BIN + FORWARD - 1) % 2);
  localparam logic PRODUCT_PARITY = 1'(PRODUCT_FIRST % 2);
  localparam logic PRODUCT_ARRIVAL_PARITY = 1'((PRODUCT_FIRST + LATENCY) % 2);
  localparam logic WRITE_PARITY = 1'(WRITE_FIRST % 2);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    WAIT_EST
  } state_t;

  state_t       state;
  logic [11:0]  cycle;
  logic [2:0]   iteration;
  logic [15:0]  record;
  logic         corr_flag;
  logic         saturated_any;
  logic         saturated_next;
  logic [7:0]   depth_count;
  logic         run;
  logic         finish;
  logic         gclk;
  logic         clock_enable;

  // CLOCK GATE
  // The gate also opens during the record reset, so that the gated registers see clock edges
  // while it is in effect and a simulation from a random start clears them as the silicon does.
  assign clock_enable = (state == RUN)
                     || (state == IDLE && corr_full_i)
                     || (state == WAIT_EST && !est_full_o)
                     || est_free_i
                     || !rst_n_i;

  lwr_clk_gate u_clk_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // BANK CLOCK GATES
  // Each bank of registers that loads together has a gate of its own on clk_i, beside the unit
  // gate: its enable is the unit gate's enable and the bank's load condition or the record
  // reset, so it opens during the record reset too. Each gate stands beside its bank.
  logic record_clk;
  logic cycle_clk;
  logic est_record_clk;
  logic depth_clk;
  logic window_high_clk;
  logic ratio_saved_clk;
  logic product_high_clk;
  logic estimate_hold_clk;

  // STREAMS
  logic [10:0] pair;
  logic        window_read;
  logic        y_read;
  logic        product_read;
  logic        estimate_write;
  logic        capture;
  logic        replay;
  logic        flag_window;
  logic [9:0]  window_address;
  logic [9:0]  y_address;
  logic [9:0]  product_address;
  logic [9:0]  write_address;
  logic        x_from_corr;
  logic        x_from_est0;
  logic        write_est0;
  logic        x_read;
  logic [9:0]  x_address;
  logic        estimate_saturated;

  assign run = state == RUN;
  assign finish = run && iteration == 3'(ITERATIONS) && cycle == 12'(ITERATION_LAST);
  assign pair = cycle[11:1];
  assign window_read = run && !cycle[0] && cycle <= 12'(WINDOW_LAST);
  assign y_read = run && !x_from_corr && cycle[0] == Y_PARITY
                  && cycle >= 12'(Y_FIRST) && cycle <= 12'(Y_LAST);
  assign product_read = run && cycle[0] == PRODUCT_PARITY
                        && cycle >= 12'(PRODUCT_FIRST) && cycle <= 12'(PRODUCT_LAST);
  assign estimate_write = run && cycle[0] == WRITE_PARITY
                          && cycle >= 12'(WRITE_FIRST) && cycle <= 12'(ITERATION_LAST);
  assign capture = run && cycle >= 12'(CAPTURE_FIRST) && cycle < 12'(CAPTURE_FIRST + TAPS - 1);
  assign replay = run && cycle >= 12'(REPLAY_FIRST) && cycle < 12'(REPLAY_FIRST + TAPS - 1);
  assign flag_window = run && cycle >= 12'(WRITE_FIRST - 1) && cycle <= 12'(ITERATION_LAST);
  assign window_address = (pair < 11'(PREROLL)) ? pair[9:0] + 10'(CHIPS - PREROLL)
                                                 : pair[9:0] - 10'(PREROLL);
  assign y_address = pair[9:0] - 10'(Y_FIRST / 2);
  assign product_address = pair[9:0] - 10'(PRODUCT_FIRST / 2);
  assign write_address = pair[9:0] - 10'(WRITE_FIRST / 2);
  assign x_from_corr = iteration == 3'd1;
  assign x_from_est0 = iteration[0] && !x_from_corr;
  assign write_est0 = !iteration[0];
  assign x_read = window_read || product_read;
  assign x_address = window_read ? window_address : product_address;
  assign saturated_next = saturated_any || (flag_window && estimate_saturated);

  // CONTROL
  logic start;

  assign start = state == IDLE && corr_full_i;

  // The record number and flag load at the record start: their gate opens then.
  lwr_clk_gate u_record_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (start || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      record <= '0;
      corr_flag <= 1'b0;
    end else begin
      record <= corr_record_i;
      corr_flag <= corr_flag_i;
    end
  end

  // The cycle counter and the saturation flag clear at the record start and move at every RUN
  // cycle: their gate opens then.
  lwr_clk_gate u_cycle_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (start || run || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      cycle <= '0;
      saturated_any <= 1'b0;
    end else if (!run || cycle == 12'(ITERATION_LAST)) begin
      cycle <= '0;
      saturated_any <= run && saturated_next;
    end else begin
      cycle <= cycle + 12'd1;
      saturated_any <= saturated_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      state <= IDLE;
      iteration <= 3'd1;
    end else begin
      case (state)
        IDLE: begin
          if (corr_full_i) begin
            state <= RUN;
            iteration <= 3'd1;
          end
        end
        RUN: begin
          if (cycle == 12'(ITERATION_LAST)) begin
            if (iteration == 3'(ITERATIONS)) begin
              state <= IDLE;
            end else begin
              iteration <= iteration + 3'd1;
              if (x_from_corr && est_full_o && !est_free_i) begin
                state <= WAIT_EST;
              end
            end
          end
        end
        WAIT_EST: begin
          if (est_free_i || !est_full_o) begin
            state <= RUN;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RECORD HANDSHAKES
  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      est_full_o <= 1'b0;
    end else if (finish) begin
      est_full_o <= 1'b1;
    end else if (est_free_i) begin
      est_full_o <= 1'b0;
    end
  end

  // The handed-over record number and flags load at the last cycle of the record: their gate
  // opens then.
  lwr_clk_gate u_est_record_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (finish || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (est_record_clk)
  );

  always_ff @(posedge est_record_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      est_record_o <= '0;
      est_flags_o <= '0;
    end else begin
      est_record_o <= record;
      est_flags_o <= {saturated_next, corr_flag};
    end
  end

  assign corr_free_o = finish;
  assign busy_o = state != IDLE || corr_full_i || est_full_o;

  // DEPTH MEASUREMENT
  // Counts from the window read of word 0 to the write of word 0 of the next estimate.
  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      depth_count <= '0;
    end else if (window_read && window_address == 10'd0) begin
      depth_count <= 8'd1;
    end else begin
      depth_count <= depth_count + 8'd1;
    end
  end

  // The depth loads at the write of word 0: its gate opens then.
  lwr_clk_gate u_depth_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && ((estimate_write && write_address == 10'd0) || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (depth_clk)
  );

  always_ff @(posedge depth_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      depth_o <= '0;
    end else begin
      depth_o <= depth_count;
    end
  end

  // MEMORY PORTS
  logic [31:0] estimate_word;

  assign corr_req_o = cw_req_i || (x_from_corr && x_read) || y_read;
  assign corr_we_o = cw_req_i;
  assign corr_addr_o = cw_req_i ? cw_addr_i : (y_read ? y_address : x_address);
  assign corr_wdata_o = cw_data_i;

  assign est0_req_o = est_full_o ? er_req_i
                                  : (x_from_est0 && x_read) || (write_est0 && estimate_write);
  assign est0_we_o = !est_full_o && write_est0 && estimate_write;
  assign est0_addr_o = est_full_o ? er_addr_i : (write_est0 ? write_address : x_address);
  assign est0_wdata_o = estimate_word;
  assign er_rdata_o = est0_rdata_i;
  assign er_rvalid_o = est_full_o && est0_rvalid_i;

  assign est1_req_o = (!x_from_corr && !x_from_est0 && x_read) || (!write_est0 && estimate_write);
  assign est1_we_o = !write_est0 && estimate_write;
  assign est1_addr_o = write_est0 ? x_address : write_address;
  assign est1_wdata_o = estimate_word;

  // ESTIMATE READS
  logic [31:0] x_data;
  logic        x_valid;
  logic        window_arrival;
  logic        product_arrival;
  logic [15:0] window_high;
  logic [15:0] product_bin;
  logic [15:0] product_high;

  always_comb begin
    if (x_from_corr) begin
      x_data = corr_rdata_i;
      x_valid = corr_rvalid_i;
    end else if (x_from_est0) begin
      x_data = est0_rdata_i;
      x_valid = est0_rvalid_i;
    end else begin
      x_data = est1_rdata_i;
      x_valid = est1_rvalid_i;
    end
  end

  assign window_arrival = x_valid && cycle[0] == WINDOW_PARITY;
  assign product_arrival = x_valid && cycle[0] == PRODUCT_ARRIVAL_PARITY;

  // FORWARD SUM
  // F[n] = sum of h[t] * x[n - t]; each product is split at bit 8 of x.
  logic [15:0] tap [TAPS];
  logic [15:0] window [TAPS];
  logic [23:0] forward_low [TAPS];
  logic [23:0] forward_high [TAPS];
  logic [26:0] forward_low_sum;
  logic [26:0] forward_high_sum;
  logic [26:0] forward_low_total;
  logic [26:0] forward_high_total;
  logic [34:0] forward_total;
  logic [19:0] denominator;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap[t] = kernel_i[16*t +: 16];
    end
  end

  always_comb begin
    forward_low_total = '0;
    forward_high_total = '0;
    for (int t = 0; t < TAPS; t++) begin
      forward_low_total = forward_low_total + 27'(forward_low[t]);
      forward_high_total = forward_high_total + 27'(forward_high[t]);
    end
  end

  assign forward_total = 35'(forward_low_sum) + {forward_high_sum, 8'h00};

  // The high half of a window word is kept when the word arrives: its gate opens then.
  lwr_clk_gate u_window_high_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (window_arrival || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (window_high_clk)
  );

  always_ff @(posedge window_high_clk) begin
    window_high <= x_data[31:16];
  end

  always_ff @(posedge gclk) begin
    window[0] <= window_arrival ? x_data[15:0] : window_high;
    for (int t = 1; t < TAPS; t++) begin
      window[t] <= window[t-1];
    end
    for (int t = 0; t < TAPS; t++) begin
      forward_low[t] <= 24'(tap[t]) * 24'(window[t][7:0]);
      forward_high[t] <= 24'(tap[t]) * 24'(window[t][15:8]);
    end
    forward_low_sum <= forward_low_total;
    forward_high_sum <= forward_high_total;
    denominator <= 20'(forward_total >> 15);
  end

  // DIVIDER
  // Restoring division, two quotient bits a stage. q = 0 for f = 0 and saturates when
  // y * 2^14 / f >= 2^18, which is y >= 16 f; otherwise the first remainder y >> 4 is below f.
  logic [15:0] y_bin;
  logic [15:0] y_next;
  logic [19:0] divide_remainder [DIVIDE];
  logic [19:0] divide_denominator [DIVIDE];
  logic [DIVIDE-1:0][17:0] divide_quotient;
  logic        divide_zero [DIVIDE];
  logic        divide_saturate [DIVIDE];
  logic [1:0]  divide_numerator;
  logic [20:0] step_first [DIVIDE];
  logic [20:0] step_second [DIVIDE];
  logic [17:0] ratio;

  function automatic logic [20:0] divide_step(input logic [19:0] remainder,
                                              input logic [19:0] divisor,
                                              input logic numerator);
    logic [20:0] trial;
    logic [20:0] difference;
    trial = {remainder, numerator};
    difference = trial - {1'b0, divisor};
    // The trial is below twice the divisor, so bit 20 of the difference is the borrow.
    if (difference[20]) begin
      return {trial[19:0], 1'b0};
    end else begin
      return {difference[19:0], 1'b1};
    end
  endfunction

  always_comb begin
    if (x_from_corr) begin
      y_next = window[FORWARD-1];
    end else if (cycle[0] == Y_LOW_PARITY) begin
      y_next = corr_rdata_i[15:0];
    end else begin
      y_next = corr_rdata_i[31:16];
    end
  end

  always_comb begin
    step_first[0] = divide_step({8'h00, y_bin[15:4]}, denominator, y_bin[3]);
    step_second[0] = divide_step(step_first[0][20:1], denominator, y_bin[2]);
    step_first[1] = divide_step(divide_remainder[0], divide_denominator[0], divide_numerator[1]);
    step_second[1] = divide_step(step_first[1][20:1], divide_denominator[0], divide_numerator[0]);
    for (int s = 2; s < DIVIDE; s++) begin
      step_first[s] = divide_step(divide_remainder[s-1], divide_denominator[s-1], 1'b0);
      step_second[s] = divide_step(step_first[s][20:1], divide_denominator[s-1], 1'b0);
    end
  end

  always_ff @(posedge gclk) begin
    y_bin <= y_next;
    divide_remainder[0] <= step_second[0][20:1];
    divide_denominator[0] <= denominator;
    divide_zero[0] <= denominator == 20'd0;
    divide_saturate[0] <= {8'h00, y_bin} >= {denominator, 4'h0};
    divide_numerator <= y_bin[1:0];
    for (int s = 1; s < DIVIDE; s++) begin
      divide_remainder[s] <= step_second[s][20:1];
      divide_denominator[s] <= divide_denominator[s-1];
      divide_zero[s] <= divide_zero[s-1];
      divide_saturate[s] <= divide_saturate[s-1];
    end
  end

  // Quotient words by stage: each stage shifts in its two bits. A generate loop gives
  // each word a constant index, which the four-state simulator needs on a packed array.
  always_ff @(posedge gclk) begin
    divide_quotient[0] <= {16'h0000, step_first[0][0], step_second[0][0]};
  end

  for (genvar s = 1; s < DIVIDE; s++) begin : g_quotient
    always_ff @(posedge gclk) begin
      divide_quotient[s] <= {divide_quotient[s-1][15:0], step_first[s][0], step_second[s][0]};
    end
  end

  always_comb begin
    if (divide_zero[DIVIDE-1]) begin
      ratio = '0;
    end else if (divide_saturate[DIVIDE-1]) begin
      ratio = '1;
    end else begin
      ratio = divide_quotient[DIVIDE-1];
    end
  end

  // BACKWARD SUM
  // G[n] = sum of h[t] * q[n + t]; the first TAPS - 1 ratios are kept for the wrap-around.
  logic [17:0] ratio_window [TAPS];
  logic [17:0] ratio_saved [TAPS-1];
  logic [24:0] backward_low [TAPS];
  logic [24:0] backward_high [TAPS];
  logic [27:0] backward_low_sum;
  logic [27:0] backward_high_sum;
  logic [27:0] backward_low_total;
  logic [27:0] backward_high_total;
  logic [36:0] backward_total;
  logic [21:0] projection;
  logic [21:0] projection_aligned;

  always_comb begin
    backward_low_total = '0;
    backward_high_total = '0;
    for (int t = 0; t < TAPS; t++) begin
      backward_low_total = backward_low_total + 28'(backward_low[t]);
      backward_high_total = backward_high_total + 28'(backward_high[t]);
    end
  end

  assign backward_total = 37'(backward_low_sum) + {backward_high_sum, 9'h000};

  // The saved ratios shift while the first ratios are captured and while they are replayed:
  // their gate opens then.
  lwr_clk_gate u_ratio_saved_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (capture || replay || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (ratio_saved_clk)
  );

  always_ff @(posedge ratio_saved_clk) begin
    for (int i = 0; i < TAPS - 2; i++) begin
      ratio_saved[i] <= ratio_saved[i+1];
    end
    ratio_saved[TAPS-2] <= ratio;
  end

  always_ff @(posedge gclk) begin
    ratio_window[0] <= replay ? ratio_saved[0] : ratio;
    for (int t = 1; t < TAPS; t++) begin
      ratio_window[t] <= ratio_window[t-1];
    end
    for (int t = 0; t < TAPS; t++) begin
      backward_low[t] <= 25'(tap[t]) * 25'(ratio_window[TAPS-1-t][8:0]);
      backward_high[t] <= 25'(tap[t]) * 25'(ratio_window[TAPS-1-t][17:9]);
    end
    backward_low_sum <= backward_low_total;
    backward_high_sum <= backward_high_total;
    projection <= 22'(backward_total >> 15);
  end

  // An odd tap count needs one more stage so that the product reads fall on odd cycles.
  if (ALIGN == 1) begin : g_align
    logic [21:0] projection_delayed;
    always_ff @(posedge gclk) begin
      projection_delayed <= projection;
    end
    assign projection_aligned = projection_delayed;
  end else begin : g_direct
    assign projection_aligned = projection;
  end

  // FINAL PRODUCT
  // x'[n] = min((x[n] * g[n]) >> 14, 65535); the product is split at bit 11 of g.
  logic [26:0] partial_low;
  logic [26:0] partial_high;
  logic [37:0] product_total;
  logic [23:0] product_value;
  logic [15:0] estimate_bin;
  logic [15:0] estimate_hold;

  assign product_total = 38'(partial_low) + {partial_high, 11'h000};
  assign product_value = 24'(product_total >> 14);

  // The high half of a product word is kept when the word arrives, and the first estimate of a
  // write pair on the cycles between writes: each gate opens then.
  lwr_clk_gate u_product_high_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (product_arrival || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (product_high_clk)
  );

  lwr_clk_gate u_estimate_hold_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (cycle[0] != WRITE_PARITY || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (estimate_hold_clk)
  );

  always_ff @(posedge product_high_clk) begin
    product_high <= x_data[31:16];
  end

  always_ff @(posedge estimate_hold_clk) begin
    estimate_hold <= estimate_bin;
  end

  always_ff @(posedge gclk) begin
    product_bin <= product_arrival ? x_data[15:0] : product_high;
    partial_low <= 27'(product_bin) * 27'(projection_aligned[10:0]);
    partial_high <= 27'(product_bin) * 27'(projection_aligned[21:11]);
    estimate_saturated <= |product_value[23:16];
    estimate_bin <= (|product_value[23:16]) ? 16'hFFFF : product_value[15:0];
  end

  assign estimate_word = {estimate_bin, estimate_hold};

endmodule
