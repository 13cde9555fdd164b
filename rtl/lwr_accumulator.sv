// Read-modify-write accumulation of sample pairs into two banks, bank swap and record drop.
module lwr_accumulator (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_en_i,
  // sequence
  input  logic        running_i,
  input  logic        word_valid_i,
  input  logic        word_first_i,
  input  logic        word_last_i,
  input  logic [9:0]  word_addr_i,
  input  logic [23:0] pair_i,         // phase 1 in [23:12], phase 0 in [11:0]
  // full bank to the correlator
  output logic        acc_full_o,
  output logic [15:0] acc_record_o,
  input  logic        acc_free_i,
  input  logic        gat_req_i,
  input  logic [9:0]  gat_addr_i,
  output logic [31:0] gat_rdata_o,
  output logic        gat_rvalid_o,
  // status
  output logic [15:0] drops_o,
  output logic        busy_o,
  // ACC0 and ACC1 wrappers
  output logic        acc0_rd_req_o,
  output logic [9:0]  acc0_rd_addr_o,
  input  logic [31:0] acc0_rd_data_i,
  output logic        acc0_wr_req_o,
  output logic        acc1_rd_req_o,
  output logic [9:0]  acc1_rd_addr_o,
  input  logic [31:0] acc1_rd_data_i,
  output logic        acc1_wr_req_o,
  output logic [9:0]  acc_wr_addr_o,
  output logic [31:0] acc_wr_data_o
);

  localparam int DEPTH = lwr_pkg::MEM_LATENCY;

  logic                  fill_bank;
  logic                  rmw_read;
  logic                  record_end;
  logic                  swap;
  logic                  drop;
  logic [15:0]           record;
  logic [DEPTH-1:0]      pipe_valid;
  logic [DEPTH-1:0]      pipe_first;
  logic [DEPTH-1:0]      pipe_handover;
  logic [DEPTH-1:0]      pipe_bank;
  logic [DEPTH-1:0][9:0] pipe_addr;
  logic [DEPTH-1:0]      gather_valid;
  logic [DEPTH-1:0]      gather_bank;
  logic [31:0]           read_word;
  logic [31:0]           base_word;
  logic                  swap_clk;
  logic                  drops_clk;
  logic                  record_clk;

  // BANK SWAP AND DROP
  // The correlator holds the other bank while acc_full_o is high; a record that ends then is
  // dropped and the same bank fills again.
  assign record_end = word_valid_i & word_last_i;
  assign swap = record_end & (~acc_full_o | acc_free_i);
  assign drop = record_end & acc_full_o & ~acc_free_i;

  // The bank and record-number registers load at a swap: their gate opens on swap, and while the
  // record reset acts.
  lwr_clk_gate u_swap_gate (
    .clk_i     (clk_i),
    .en_i      (swap || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (swap_clk)
  );

  // The drop counter counts on drop: its gate opens then, and while the record reset acts.
  lwr_clk_gate u_drops_gate (
    .clk_i     (clk_i),
    .en_i      (drop || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (drops_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      fill_bank <= 1'b0;
    end else begin
      fill_bank <= ~fill_bank;
    end
  end

  always_ff @(posedge drops_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      drops_o <= '0;
    end else begin
      drops_o <= drops_o + 16'd1;
    end
  end

  // RECORD NUMBER
  // The record number clears while the sequence is stopped and counts at each record end: its
  // gate opens on either, and while the record reset acts.
  lwr_clk_gate u_record_gate (
    .clk_i     (clk_i),
    .en_i      (!running_i || record_end || !rst_n_i),
    .test_en_i (scan_en_i),
    .gclk_o    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      record <= '0;
    end else if (!running_i) begin
      record <= '0;
    end else begin
      record <= record + 16'd1;
    end
  end

  always_ff @(posedge swap_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      acc_record_o <= '0;
    end else begin
      acc_record_o <= record;
    end
  end

  // FULL BANK
  // The bank is handed over once its last write has been presented, so that the first gather
  // read reaches the macro after that write.
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      acc_full_o <= 1'b0;
    end else if (pipe_handover[DEPTH-1]) begin
      acc_full_o <= 1'b1;
    end else if (acc_free_i) begin
      acc_full_o <= 1'b0;
    end
  end

  // PORT A READS
  // The filling bank serves the read of the read-modify-write, the other bank the gather.
  assign rmw_read = word_valid_i & ~word_first_i;

  assign acc0_rd_req_o  = fill_bank ? gat_req_i : rmw_read;
  assign acc0_rd_addr_o = fill_bank ? gat_addr_i : word_addr_i;
  assign acc1_rd_req_o  = fill_bank ? rmw_read : gat_req_i;
  assign acc1_rd_addr_o = fill_bank ? word_addr_i : gat_addr_i;

  // READ-MODIFY-WRITE PIPELINE
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      pipe_valid    <= '0;
      pipe_first    <= '0;
      pipe_handover <= '0;
      pipe_bank     <= '0;
      pipe_addr     <= '0;
    end else begin
      pipe_valid    <= {pipe_valid[DEPTH-2:0], word_valid_i};
      pipe_first    <= {pipe_first[DEPTH-2:0], word_first_i};
      pipe_handover <= {pipe_handover[DEPTH-2:0], swap};
      pipe_bank     <= {pipe_bank[DEPTH-2:0], fill_bank};
      pipe_addr     <= {pipe_addr[DEPTH-2:0], word_addr_i};
    end
  end

  // The pair of the word's chip arrives with the read data.
  assign read_word = pipe_bank[DEPTH-1] ? acc1_rd_data_i : acc0_rd_data_i;
  assign base_word = pipe_first[DEPTH-1] ? 32'd0 : read_word;

  assign acc0_wr_req_o = pipe_valid[DEPTH-1] & ~pipe_bank[DEPTH-1];
  assign acc1_wr_req_o = pipe_valid[DEPTH-1] & pipe_bank[DEPTH-1];
  assign acc_wr_addr_o = pipe_addr[DEPTH-1];
  assign acc_wr_data_o[15:0]  = base_word[15:0] + {4'd0, pair_i[11:0]};
  assign acc_wr_data_o[31:16] = base_word[31:16] + {4'd0, pair_i[23:12]};

  // GATHER READS
  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      gather_valid <= '0;
      gather_bank  <= '0;
    end else begin
      gather_valid <= {gather_valid[DEPTH-2:0], gat_req_i};
      gather_bank  <= {gather_bank[DEPTH-2:0], ~fill_bank};
    end
  end

  assign gat_rvalid_o = gather_valid[DEPTH-1];
  assign gat_rdata_o  = gather_bank[DEPTH-1] ? acc1_rd_data_i : acc0_rd_data_i;

  // STATUS
  assign busy_o = acc_full_o | running_i | (|pipe_valid);

endmodule
