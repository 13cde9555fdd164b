// Report unit: reads the final estimate and streams it on the report port.
module lwr_report (
  input  logic        clk_core_i,
  input  logic        rst_core_n_i,
  input  logic        clk_cfg_i,
  input  logic        rst_cfg_n_i,
  input  logic        scan_en_i,
  input  logic        est_full_i,
  input  logic [15:0] est_record_i,
  input  logic [1:0]  est_flags_i,
  input  logic [4:0]  shift_i,
  output logic        est_free_o,
  output logic        er_req_o,
  output logic [9:0]  er_addr_o,
  input  logic [31:0] er_rdata_i,
  input  logic        er_rvalid_i,
  output logic        rpt_valid_o,
  input  logic        rpt_ready_i,
  output logic [31:0] rpt_data_o,
  output logic        rpt_last_o,
  output logic        rpt_abort_o,
  output logic [15:0] records_o,
  output logic        busy_o
);

  localparam logic [9:0] LAST_WORD = 10'(lwr_pkg::CHIPS - 1);
  localparam logic [7:0] MARKER = 8'hA5;

  // The beat FIFO between the domains has four entries: a free entry returns to the EST0 reads
  // three clk_cfg cycles after it was taken, so four keep one beat a clk_cfg cycle.
  localparam int DEPTH = 4;

  // CLK_CORE GATE
  logic started_q;
  logic core_en;
  logic core_clk;

  // The gate also opens during the record reset, so that the gated registers see clock edges
  // while it is in effect and a simulation from a random start clears them as the silicon does.
  assign core_en = est_full_i || started_q || !rst_core_n_i;

  lwr_clk_gate u_core_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en),
    .test_en_i (scan_en_i),
    .gclk_o    (core_clk)
  );

  // RECORD HANDOVER
  logic start;

  assign start = est_full_i && !started_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      started_q <= 1'b0;
    end else begin
      started_q <= est_full_i;
    end
  end

  // EST0 READS
  // The header takes a FIFO entry like a read and passes the same three-cycle pipeline, so that
  // it reaches the FIFO just before data beat 0 and the port sends the record without a gap.
  logic [2:0]  issue_ptr_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic        header_q;
  logic        reading_q;
  logic [9:0]  next_addr_q;
  logic        req_q;
  logic        req_last_q;
  logic        req_header_q;
  logic [9:0]  addr_q;
  logic [2:0]  last_pipe_q;
  logic [2:0]  header_pipe_q;
  logic        free_q;
  logic [2:0]  used;
  logic        room;
  logic        header_issue;
  logic        issue;
  logic        data_last;
  logic        header_write;

  assign used = issue_ptr_q - read_ptr_q;
  assign room = (used != 3'(DEPTH));
  assign header_issue = header_q && room;
  assign issue = reading_q && !header_q && room;
  assign data_last = last_pipe_q[2];
  assign header_write = header_pipe_q[2];

  always_ff @(posedge core_clk or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      issue_ptr_q <= 3'd0;
      write_ptr_q <= 3'd0;
      header_q <= 1'b0;
      reading_q <= 1'b0;
      next_addr_q <= 10'd0;
      req_q <= 1'b0;
      req_last_q <= 1'b0;
      req_header_q <= 1'b0;
      last_pipe_q <= 3'd0;
      header_pipe_q <= 3'd0;
      free_q <= 1'b0;
    end else begin
      issue_ptr_q <= issue_ptr_q + 3'(header_issue || issue);
      write_ptr_q <= write_ptr_q + 3'(header_write || er_rvalid_i);
      header_q <= start || (header_q && !room);
      reading_q <= start || (reading_q && !(issue && next_addr_q == LAST_WORD));
      next_addr_q <= start ? 10'd0 : next_addr_q + 10'(issue);
      req_q <= issue;
      req_last_q <= (next_addr_q == LAST_WORD);
      req_header_q <= header_issue;
      last_pipe_q <= {last_pipe_q[1:0], req_q && req_last_q};
      header_pipe_q <= {header_pipe_q[1:0], req_header_q};
      free_q <= er_rvalid_i && data_last;
    end
  end

  // BANK CLOCK GATES ON CLK_CORE
  // Each bank of registers that loads together has a gate of its own on clk_core_i, beside the
  // unit gate: its enable is the unit gate's enable and the bank's load condition or the record
  // reset, so it opens during the record reset too.
  logic addr_clk;

  // The read address loads when a read issues: its gate opens then.
  lwr_clk_gate u_addr_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en && (issue || !rst_core_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= next_addr_q;
  end

  assign er_req_o = req_q;
  assign er_addr_o = addr_q;
  assign est_free_o = free_q;

  // BEAT FIFO
  // Written on clk_core, read on clk_cfg; each side reads the other's pointer directly, as all
  // paths between the domains are synchronous single-cycle paths. The header's shift field is
  // the clk_cfg SHIFT register read directly: it cannot change while a record is in flight.
  // Packed, so that each entry is a bank of flops on its own gated clock.
  logic [DEPTH-1:0][31:0] fifo_data_q;
  logic [DEPTH-1:0]       fifo_last_q;
  logic [31:0]            header;

  assign header = {MARKER, est_record_i, 1'b0, shift_i, est_flags_i};

  // Each entry loads when the header or a data beat is written to it: its gate opens then.
  logic             fifo_write;
  logic [31:0]      fifo_word;
  logic             fifo_word_last;
  logic [DEPTH-1:0] fifo_clk;

  assign fifo_write = header_write || er_rvalid_i;
  assign fifo_word = header_write ? header : er_rdata_i;
  assign fifo_word_last = !header_write && data_last;

  lwr_clk_gate u_fifo0_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en && ((fifo_write && write_ptr_q[1:0] == 2'd0) || !rst_core_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (fifo_clk[0])
  );

  lwr_clk_gate u_fifo1_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en && ((fifo_write && write_ptr_q[1:0] == 2'd1) || !rst_core_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (fifo_clk[1])
  );

  lwr_clk_gate u_fifo2_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en && ((fifo_write && write_ptr_q[1:0] == 2'd2) || !rst_core_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (fifo_clk[2])
  );

  lwr_clk_gate u_fifo3_gate (
    .clk_i     (clk_core_i),
    .en_i      (core_en && ((fifo_write && write_ptr_q[1:0] == 2'd3) || !rst_core_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (fifo_clk[3])
  );

  always_ff @(posedge fifo_clk[0]) begin
    fifo_data_q[0] <= fifo_word;
    fifo_last_q[0] <= fifo_word_last;
  end

  always_ff @(posedge fifo_clk[1]) begin
    fifo_data_q[1] <= fifo_word;
    fifo_last_q[1] <= fifo_word_last;
  end

  always_ff @(posedge fifo_clk[2]) begin
    fifo_data_q[2] <= fifo_word;
    fifo_last_q[2] <= fifo_word_last;
  end

  always_ff @(posedge fifo_clk[3]) begin
    fifo_data_q[3] <= fifo_word;
    fifo_last_q[3] <= fifo_word_last;
  end

  // CORE RESET SEEN FROM CLK_CFG
  // The FIFO and its pointers clear with the record reset, and so does core_live_q; the clk_cfg
  // side takes nothing from the FIFO and holds its pointer at 0 while core_live_q is 0.
  logic core_live_q;
  logic core_reset_seen_q;
  logic core_reset_new;
  logic fifo_valid;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      core_live_q <= 1'b0;
    end else begin
      core_live_q <= 1'b1;
    end
  end

  assign core_reset_new = !core_live_q && !core_reset_seen_q;
  assign fifo_valid = core_live_q && (write_ptr_q != read_ptr_q);

  // SKID BUFFER
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_last_q;
  logic        out_abort_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_abort_q;
  logic        closing_q;
  logic        open_q;
  logic [15:0] records_q;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        in_abort;
  logic        accept;
  logic        out_free;
  logic        skid_to_out;
  logic        in_to_out;
  logic        out_load;
  logic        load_last;
  logic        complete;

  assign in_valid = !core_reset_new && (closing_q || fifo_valid);
  assign in_data = closing_q ? 32'd0 : fifo_data_q[read_ptr_q[1:0]];
  assign in_last = closing_q || fifo_last_q[read_ptr_q[1:0]];
  assign in_abort = closing_q;
  assign accept = in_valid && !skid_valid_q;
  assign out_free = !out_valid_q || rpt_ready_i;
  assign skid_to_out = out_free && skid_valid_q && !core_reset_new;
  assign in_to_out = out_free && accept;
  assign out_load = skid_to_out || in_to_out;
  assign load_last = skid_valid_q ? skid_last_q : in_last;
  assign complete = out_valid_q && rpt_ready_i && out_last_q && !out_abort_q;

  // open_q: the port has offered a beat of a record whose last beat it has not offered yet.
  // A new record reset discards the skid entry, and a record left open is closed by one beat.
  always_ff @(posedge clk_cfg_i or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      core_reset_seen_q <= 1'b1;
      read_ptr_q <= 3'd0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      closing_q <= 1'b0;
      records_q <= 16'd0;
    end else begin
      core_reset_seen_q <= !core_live_q;
      read_ptr_q <= core_live_q ? read_ptr_q + 3'(accept && !closing_q) : 3'd0;
      if (out_free) begin
        out_valid_q <= out_load;
      end
      skid_valid_q <= !core_reset_new && (skid_valid_q ? !out_free : (accept && !out_free));
      closing_q <= core_reset_new ? open_q : (closing_q && !accept);
      records_q <= records_q + 16'(complete);
    end
  end

  // The output beat loads when a beat moves to the port: its gate, on clk_cfg_i, opens then and
  // while the clk_cfg reset acts.
  logic out_clk;

  lwr_clk_gate u_out_gate (
    .clk_i     (clk_cfg_i),
    .en_i      (out_load || !rst_cfg_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_cfg_n_i) begin
    if (!rst_cfg_n_i) begin
      out_data_q <= '0;
      out_last_q <= 1'b0;
      out_abort_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
      out_last_q <= load_last;
      out_abort_q <= skid_valid_q ? skid_abort_q : in_abort;
      open_q <= !load_last;
    end
  end

  always_ff @(posedge clk_cfg_i) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
      skid_last_q <= in_last;
      skid_abort_q <= in_abort;
    end
  end

  assign rpt_valid_o = out_valid_q;
  assign rpt_data_o = out_data_q;
  assign rpt_last_o = out_last_q;
  assign rpt_abort_o = out_abort_q;
  assign records_o = records_q;

  // BUSY
  // The clk_core part, a record from the full bank to the FIFO, clears with the record reset. The
  // port's part (a beat offered or in the skid entry, a record open or its closing beat to come)
  // is clk_cfg state that only rst_cfg_n clears, so it stays out of the clk_core flop: the
  // register block's clk_cfg sample sees it also while the record reset is in effect.
  logic busy_q;
  logic port_busy;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= est_full_i || (write_ptr_q != read_ptr_q);
    end
  end

  assign port_busy = out_valid_q || skid_valid_q || open_q || closing_q;
  assign busy_o = busy_q || port_busy;

endmodule
