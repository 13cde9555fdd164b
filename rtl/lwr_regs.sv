// Register port with control, status, kernel and table access.
module lwr_regs (
  input  logic        clk_cfg_i,
  input  logic        rst_cfg_n_i,
  input  logic        clk_core_i,
  input  logic        rst_core_n_i,
  input  logic        scan_en_i,
  input  logic        reg_req_i,
  input  logic        reg_we_i,
  input  logic [11:0] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic        reg_err_o,
  output logic [31:0] reg_rdata_o,
  output logic        run_o,
  output logic [4:0]  shift_o,
  output logic [16*lwr_pkg::KERNEL_TAPS-1:0] kernel_o,
  input  logic        running_i,
  input  logic [3:0]  busy_i,
  input  logic [15:0] drops_i,
  input  logic [7:0]  depth_i,
  input  logic [15:0] records_i,
  output logic        tbl_req_o,
  output logic        tbl_we_o,
  output logic [9:0]  tbl_addr_o,
  output logic [31:0] tbl_wdata_o,
  input  logic        tbl_done_i,
  input  logic [31:0] tbl_rdata_i
);

  localparam int TAPS = lwr_pkg::KERNEL_TAPS;
  localparam logic [31:0] TABLE_FIELDS = 32'h03FF_03FF;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    HOLD
  } state_t;

  // PORT INPUT REGISTERS
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_cfg_i or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req_i;
    end
  end

  always_ff @(posedge clk_cfg_i) begin
    we_q <= reg_we_i;
    addr_q <= reg_addr_i;
    wdata_q <= reg_wdata_i;
  end

  // CLK_CORE STATE SEEN FROM CLK_CFG
  // core_live_q is 0 while the record reset is in effect and rises at the first clk_core edge
  // after it ends; clk_cfg reads it directly.
  logic core_live_q;
  logic core_reset;
  logic busy_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      core_live_q <= 1'b0;
    end else begin
      core_live_q <= 1'b1;
    end
  end

  assign core_reset = !core_live_q;

  always_ff @(posedge clk_cfg_i or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |busy_i;
    end
  end

  // ADDRESS DECODE
  logic sel_ctrl;
  logic sel_status;
  logic sel_shift;
  logic sel_records;
  logic sel_drops;
  logic sel_depth;
  logic sel_kernel;
  logic sel_table;

  assign sel_ctrl = (addr_q == 12'h000);
  assign sel_status = (addr_q == 12'h001);
  assign sel_shift = (addr_q == 12'h002);
  assign sel_records = (addr_q == 12'h003);
  assign sel_drops = (addr_q == 12'h004);
  assign sel_depth = (addr_q == 12'h005);
  assign sel_kernel = (addr_q[11:3] == 9'h008) && (addr_q[2:0] < 3'(TAPS));
  assign sel_table = (addr_q[11:10] == 2'b01);

  // ERROR RULES
  logic run_q;
  logic mapped;
  logic read_only;
  logic needs_idle;
  logic needs_core;
  logic idle;
  logic error;

  assign mapped = sel_ctrl || sel_status || sel_shift || sel_records || sel_drops || sel_depth
                  || sel_kernel || sel_table;
  assign read_only = sel_status || sel_records || sel_drops || sel_depth;
  assign needs_idle = sel_shift || sel_kernel || sel_table;
  assign needs_core = sel_table || sel_drops || sel_depth
                      || (sel_ctrl && we_q && wdata_q[0] && !run_q);
  assign idle = !run_q && !busy_q;
  assign error = !mapped || (we_q && read_only) || (needs_idle && !idle)
                 || (needs_core && core_reset);

  // READ DATA
  logic [4:0]  shift_q;
  logic [15:0] kernel_read;
  logic [31:0] read_data;

  always_comb begin
    kernel_read = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (addr_q[2:0] == 3'(t)) begin
        kernel_read = kernel_o[16*t +: 16];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[0] = run_q;
    end
    if (sel_status) begin
      read_data[2:0] = {core_reset, busy_q, running_i};
    end
    if (sel_shift) begin
      read_data[4:0] = shift_q;
    end
    if (sel_records) begin
      read_data[15:0] = records_i;
    end
    if (sel_drops) begin
      read_data[15:0] = drops_i;
    end
    if (sel_depth) begin
      read_data[7:0] = depth_i;
    end
    if (sel_kernel) begin
      read_data[15:0] = kernel_read;
    end
  end

  // TRANSFER CONTROL
  state_t      state_q;
  logic [1:0]  hold_q;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic        table_start_q;
  logic        table_done_q;
  logic [31:0] table_rdata_q;
  logic        take;
  logic        table_go;
  logic        table_end;
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_data;

  assign take = (state_q == IDLE) && req_q;
  assign table_go = take && sel_table && !error;
  assign table_end = (state_q == TABLE) && (core_reset || table_done_q);
  assign answer = (take && !table_go) || table_end;
  assign answer_err = table_end ? core_reset : error;

  always_comb begin
    answer_data = '0;
    if (table_end && !core_reset && !we_q) begin
      answer_data = table_rdata_q & TABLE_FIELDS;
    end
    if (take && !error && !we_q) begin
      answer_data = read_data;
    end
  end

  // The request of the cycle after the acknowledgement is still in req_q two cycles later, so
  // HOLD ignores req_q for three cycles from the acknowledgement.
  always_ff @(posedge clk_cfg_i or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      state_q <= IDLE;
      hold_q <= 2'd0;
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
      table_start_q <= 1'b0;
    end else begin
      ack_q <= answer;
      err_q <= answer && answer_err;
      rdata_q <= answer_data;
      table_start_q <= table_go;
      unique case (state_q)
        IDLE: begin
          if (table_go) begin
            state_q <= TABLE;
          end else if (take) begin
            state_q <= HOLD;
            hold_q <= 2'd2;
          end
        end
        TABLE: begin
          if (table_end) begin
            state_q <= HOLD;
            hold_q <= 2'd2;
          end
        end
        HOLD: begin
          hold_q <= hold_q - 2'd1;
          if (hold_q == 2'd0) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack_o = ack_q;
  assign reg_err_o = err_q;
  assign reg_rdata_o = rdata_q;

  // CONTROL AND KERNEL REGISTERS
  logic       write_ok;
  logic       ctrl_clk;
  logic       shift_clk;
  logic [TAPS-1:0] kernel_clk;

  assign write_ok = take && we_q && !error;

  // The gates also open during the reset, so that the gated registers see clock edges while it
  // is in effect and a simulation from a random start clears them as the silicon does.
  logic gate_reset;

  assign gate_reset = !rst_cfg_n_i;

  lwr_clk_gate u_ctrl_gate (
    .clk_i     (clk_cfg_i),
    .en_i      (gate_reset || (write_ok && sel_ctrl)),
    .test_en_i (scan_en_i),
    .gclk_o    (ctrl_clk)
  );

  // RUN changes at the edge that launches the acknowledgement: that edge is record start.
  always_ff @(posedge ctrl_clk or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      run_q <= 1'b0;
    end else begin
      run_q <= wdata_q[0];
    end
  end

  lwr_clk_gate u_shift_gate (
    .clk_i     (clk_cfg_i),
    .en_i      (gate_reset || (write_ok && sel_shift)),
    .test_en_i (scan_en_i),
    .gclk_o    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      shift_q <= 5'd8;
    end else begin
      shift_q <= wdata_q[4:0];
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_kernel
    logic [15:0] tap_q;

    lwr_clk_gate u_kernel_gate (
      .clk_i     (clk_cfg_i),
      .en_i      (gate_reset || (write_ok && sel_kernel && (addr_q[2:0] == 3'(t)))),
      .test_en_i (scan_en_i),
      .gclk_o    (kernel_clk[t])
    );

    always_ff @(posedge kernel_clk[t] or negedge rst_cfg_n_i) begin
      if (!rst_cfg_n_i) begin
        tap_q <= 16'd0;
      end else begin
        tap_q <= wdata_q[15:0];
      end
    end

    assign kernel_o[16*t +: 16] = tap_q;
  end

  assign run_o = run_q;
  assign shift_o = shift_q;

  // TABLE ACCESS ON CLK_CORE
  // table_start_q is high for one clk_cfg cycle, two clk_core cycles; its first clk_core cycle
  // launches the request pulse. Address, data and direction come from the port registers,
  // which the host holds until the acknowledgement.
  logic start_core_q;
  logic table_req_q;
  logic launch;

  assign launch = table_start_q && !start_core_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      start_core_q <= 1'b0;
      table_req_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      start_core_q <= table_start_q;
      table_req_q <= launch;
      table_done_q <= (table_done_q || tbl_done_i) && !launch;
    end
  end

  // The table read data loads when the correlator ends a table access: its gate opens then, and
  // while the record reset acts.
  logic table_rdata_clk;

  lwr_clk_gate u_table_rdata_gate (
    .clk_i     (clk_core_i),
    .en_i      (tbl_done_i || !rst_core_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (table_rdata_clk)
  );

  always_ff @(posedge table_rdata_clk) begin
    table_rdata_q <= tbl_rdata_i;
  end

  assign tbl_req_o = table_req_q;
  assign tbl_we_o = we_q;
  assign tbl_addr_o = addr_q[9:0];
  assign tbl_wdata_o = wdata_q;

endmodule
