// Correlator of one record: in-gather, ten Hadamard stages and out-gather into CORR.
module lwr_correlator (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        scan_en_i,
  input  logic [4:0]  shift_i,
  input  logic        acc_full_i,
  input  logic [15:0] acc_record_i,
  output logic        acc_free_o,
  output logic        gat_req_o,
  output logic [9:0]  gat_addr_o,
  input  logic [31:0] gat_rdata_i,
  input  logic        gat_rvalid_i,
  input  logic        tbl_req_i,
  input  logic        tbl_we_i,
  input  logic [9:0]  tbl_addr_i,
  input  logic [31:0] tbl_wdata_i,
  output logic        tbl_done_o,
  output logic [31:0] tbl_rdata_o,
  output logic        perm_req_o,
  output logic        perm_we_o,
  output logic [9:0]  perm_addr_o,
  output logic [31:0] perm_wdata_o,
  input  logic [31:0] perm_rdata_i,
  input  logic        perm_rvalid_i,
  output logic        xfa_req_o,
  output logic        xfa_we_o,
  output logic [9:0]  xfa_addr_o,
  output logic [63:0] xfa_wdata_o,
  input  logic [63:0] xfa_rdata_i,
  input  logic        xfa_rvalid_i,
  output logic        xfb_req_o,
  output logic        xfb_we_o,
  output logic [9:0]  xfb_addr_o,
  output logic [63:0] xfb_wdata_o,
  input  logic [63:0] xfb_rdata_i,
  input  logic        xfb_rvalid_i,
  output logic        corr_full_o,
  output logic [15:0] corr_record_o,
  output logic        corr_flag_o,
  input  logic        corr_free_i,
  output logic        cw_req_o,
  output logic [9:0]  cw_addr_o,
  output logic [31:0] cw_data_o,
  output logic        busy_o
);

  // SCHEDULE
  // Each phase counts cycles from 0. A read presented at count c returns its data at c + LATENCY.
  localparam int LATENCY = lwr_pkg::MEM_LATENCY;
  localparam int WORDS = lwr_pkg::WORDS;
  localparam int CHIPS = lwr_pkg::CHIPS;
  localparam int STAGES = 10;
  localparam int IN_GATHER_FIRST = LATENCY + 1;
  localparam int IN_GATHER_LAST = LATENCY + WORDS;
  localparam int IN_WRITE_FIRST = 2 * LATENCY + 2;
  localparam int IN_LAST = IN_WRITE_FIRST + WORDS - 1;
  localparam int STAGE_WRITE_FIRST = LATENCY + 2;
  localparam int STAGE_LAST = STAGE_WRITE_FIRST + WORDS - 1;
  localparam int OUT_READ_FIRST = LATENCY + 1;
  localparam int OUT_READ_LAST = LATENCY + CHIPS;
  localparam int OUT_WRITE_FIRST = 2 * LATENCY + 3;
  localparam int OUT_LAST = OUT_WRITE_FIRST + CHIPS - 1;
  localparam logic FIRST_ARRIVAL_PARITY = 1'(LATENCY % 2);

  typedef enum logic [2:0] {
    IDLE,
    GATHER_IN,
    TRANSFORM,
    WAIT_CORR,
    GATHER_OUT
  } state_t;

  state_t        state;
  logic [10:0]   count;
  logic [3:0]    stage;
  logic [15:0]   record;
  logic          flag;
  logic [LATENCY:0] table_pipe;
  logic          idle;
  logic          gclk;
  logic          clock_enable;

  // CLOCK GATE
  // The gate also opens during the record reset, so that the gated registers see clock edges
  // while it is in effect and a simulation from a random start clears them as the silicon does.
  assign idle = state == IDLE;
  assign clock_enable = (state == GATHER_IN)
                     || (state == TRANSFORM)
                     || (state == GATHER_OUT)
                     || (state == WAIT_CORR && !corr_full_o)
                     || (idle && acc_full_i)
                     || tbl_req_i
                     || (|table_pipe)
                     || corr_free_i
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
  logic count_clk;
  logic record_clk;
  logic corr_record_clk;
  logic table_clk;
  logic index_clk;
  logic gather_clk;
  logic operand_clk;
  logic butterfly_clk;
  logic negated_clk;

  // CONTROL
  logic [9:0]  in_write_count;
  logic [9:0]  stage_write_count;
  logic [9:0]  out_write_count;
  logic        in_perm_read;
  logic        in_gather;
  logic        in_write;
  logic        transform_read;
  logic        transform_write;
  logic        out_perm_read;
  logic        out_read;
  logic        out_write;
  logic        source_a;
  logic [1:0]  saturated;
  logic        flag_next;

  assign in_write_count = count[9:0] - 10'(IN_WRITE_FIRST);
  assign stage_write_count = count[9:0] - 10'(STAGE_WRITE_FIRST);
  assign out_write_count = count[9:0] - 10'(OUT_WRITE_FIRST);
  assign in_perm_read = state == GATHER_IN && count < 11'(WORDS);
  assign in_gather = state == GATHER_IN
                     && count >= 11'(IN_GATHER_FIRST) && count <= 11'(IN_GATHER_LAST);
  assign in_write = state == GATHER_IN && count >= 11'(IN_WRITE_FIRST);
  assign transform_read = state == TRANSFORM && count < 11'(WORDS);
  assign transform_write = state == TRANSFORM && count >= 11'(STAGE_WRITE_FIRST);
  assign out_perm_read = state == GATHER_OUT && count < 11'(CHIPS);
  assign out_read = state == GATHER_OUT
                    && count >= 11'(OUT_READ_FIRST) && count <= 11'(OUT_READ_LAST);
  assign out_write = state == GATHER_OUT && count >= 11'(OUT_WRITE_FIRST);
  assign source_a = !stage[0];
  assign flag_next = flag || (out_write && (|saturated));

  // The phase counter counts in the three phases and clears at a phase's last count and at the
  // record start: its gate opens in those phases and at the start.
  logic start;
  logic counting;
  logic phase_end;

  assign start = idle && acc_full_i;
  assign counting = (state == GATHER_IN) || (state == TRANSFORM) || (state == GATHER_OUT);
  assign phase_end = (state == GATHER_IN && count == 11'(IN_LAST))
                  || (state == TRANSFORM && count == 11'(STAGE_LAST))
                  || (state == GATHER_OUT && count == 11'(OUT_LAST));

  lwr_clk_gate u_count_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (start || counting || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      count <= '0;
    end else if (idle || phase_end) begin
      count <= '0;
    end else begin
      count <= count + 11'd1;
    end
  end

  // The record number loads at the record start: its gate opens then.
  lwr_clk_gate u_record_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (start || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      record <= '0;
    end else begin
      record <= acc_record_i;
    end
  end

  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      state <= IDLE;
      stage <= '0;
      flag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (acc_full_i) begin
            state <= GATHER_IN;
          end
        end
        GATHER_IN: begin
          if (count == 11'(IN_LAST)) begin
            state <= TRANSFORM;
            stage <= '0;
          end
        end
        TRANSFORM: begin
          if (count == 11'(STAGE_LAST)) begin
            if (stage == 4'(STAGES - 1)) begin
              state <= WAIT_CORR;
            end else begin
              stage <= stage + 4'd1;
            end
          end
        end
        WAIT_CORR: begin
          if (!corr_full_o || corr_free_i) begin
            state <= GATHER_OUT;
            flag <= 1'b0;
          end
        end
        GATHER_OUT: begin
          flag <= flag_next;
          if (count == 11'(OUT_LAST)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RECORD HANDSHAKES
  logic out_end;

  assign out_end = state == GATHER_OUT && count == 11'(OUT_LAST);

  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      corr_full_o <= 1'b0;
    end else if (out_end) begin
      corr_full_o <= 1'b1;
    end else if (corr_free_i) begin
      corr_full_o <= 1'b0;
    end
  end

  // The handed-over record number and flag load at the out-gather's last count: their gate
  // opens then.
  lwr_clk_gate u_corr_record_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (out_end || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (corr_record_clk)
  );

  always_ff @(posedge corr_record_clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      corr_record_o <= '0;
      corr_flag_o <= 1'b0;
    end else begin
      corr_record_o <= record;
      corr_flag_o <= flag_next;
    end
  end

  assign acc_free_o = state == GATHER_IN && count == 11'(IN_LAST);
  assign busy_o = !idle || acc_full_i;

  // TABLE ACCESS
  logic [31:0] table_data;

  always_ff @(posedge gclk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      table_pipe <= '0;
    end else begin
      table_pipe <= {table_pipe[LATENCY-1:0], idle && tbl_req_i};
    end
  end

  // The table read data loads when PERM returns a table read: its gate opens then.
  lwr_clk_gate u_table_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && ((perm_rvalid_i && table_pipe[LATENCY-1]) || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_data <= perm_rdata_i;
  end

  assign tbl_done_o = table_pipe[LATENCY];
  assign tbl_rdata_o = table_data;

  // GATHER INDEX
  // The index is registered at PERM's output and again in the target wrapper.
  logic [9:0]         index;
  logic               index_unused;
  logic [LATENCY-1:0] unused_delay;
  logic [31:0]        gather_word;

  // The index loads when PERM returns a word, and the gathered word when the accumulator bank
  // returns one: each gate opens then.
  lwr_clk_gate u_index_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (perm_rvalid_i || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (index_clk)
  );

  lwr_clk_gate u_gather_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && (gat_rvalid_i || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (gather_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= (state == GATHER_OUT) ? perm_rdata_i[25:16] : perm_rdata_i[9:0];
    index_unused <= perm_rdata_i[9:0] == 10'h3FF;
  end

  always_ff @(posedge gclk) begin
    unused_delay <= {unused_delay[LATENCY-2:0], index_unused};
  end

  always_ff @(posedge gather_clk) begin
    gather_word <= unused_delay[LATENCY-1] ? '0 : gat_rdata_i;
  end

  assign perm_req_o = (idle && tbl_req_i) || in_perm_read || out_perm_read;
  assign perm_we_o = idle && tbl_req_i && tbl_we_i;
  assign perm_addr_o = idle ? tbl_addr_i : count[9:0];
  assign perm_wdata_o = tbl_wdata_i;
  assign gat_req_o = in_gather;
  assign gat_addr_o = index;

  // BUTTERFLY
  // Stage s reads the pair i, i + 2^s on consecutive cycles and writes a + b, then a - b.
  logic [63:0] source_data;
  logic        source_valid;
  logic        first_arrival;
  logic [63:0] operand;
  logic [63:0] sum;
  logic [63:0] difference;
  logic [9:0]  read_address;
  logic [9:0]  write_address;

  function automatic logic [9:0] pair_address(input logic [9:0] position, input logic [3:0] level);
    logic [9:0] address;
    for (int b = 0; b < 10; b++) begin
      if (4'(b) < level) begin
        address[b] = position[(b + 1) % 10];
      end else if (4'(b) == level) begin
        address[b] = position[0];
      end else begin
        address[b] = position[b];
      end
    end
    return address;
  endfunction

  assign source_data = source_a ? xfa_rdata_i : xfb_rdata_i;
  assign source_valid = state == TRANSFORM && (source_a ? xfa_rvalid_i : xfb_rvalid_i);
  assign first_arrival = count[0] == FIRST_ARRIVAL_PARITY;
  assign read_address = pair_address(count[9:0], stage);
  assign write_address = pair_address(stage_write_count, stage);

  // The first word of a pair loads the operand, the second the sum and difference: each gate
  // opens on its arrival.
  lwr_clk_gate u_operand_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && ((source_valid && first_arrival) || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (operand_clk)
  );

  lwr_clk_gate u_butterfly_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && ((source_valid && !first_arrival) || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (butterfly_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= source_data;
  end

  always_ff @(posedge butterfly_clk) begin
    sum[31:0] <= operand[31:0] + source_data[31:0];
    sum[63:32] <= operand[63:32] + source_data[63:32];
    difference[31:0] <= operand[31:0] - source_data[31:0];
    difference[63:32] <= operand[63:32] - source_data[63:32];
  end

  // TRANSFORM MEMORIES
  logic [63:0] butterfly_word;
  logic [63:0] gather_extended;

  assign butterfly_word = stage_write_count[0] ? difference : sum;
  assign gather_extended = {16'h0000, gather_word[31:16], 16'h0000, gather_word[15:0]};

  assign xfa_req_o = in_write || out_read || (source_a ? transform_read : transform_write);
  assign xfa_we_o = in_write || (!source_a && transform_write);
  assign xfa_wdata_o = (state == GATHER_IN) ? gather_extended : butterfly_word;
  assign xfb_req_o = source_a ? transform_write : transform_read;
  assign xfb_we_o = source_a && transform_write;
  assign xfb_addr_o = source_a ? write_address : read_address;
  assign xfb_wdata_o = butterfly_word;

  always_comb begin
    case (state)
      GATHER_IN: xfa_addr_o = in_write_count;
      GATHER_OUT: xfa_addr_o = index;
      default: xfa_addr_o = source_a ? read_address : write_address;
    endcase
  end

  // OUT-GATHER
  // CORR[j] = scale(-XFA[PERM[j].out]) per phase.
  logic [63:0] negated;
  logic [31:0] scaled;

  function automatic logic [16:0] scale(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] shifted;
    shifted = value >> amount;
    if (value[31]) begin
      return '0;
    end else if (|shifted[31:16]) begin
      return {1'b1, 16'hFFFF};
    end else begin
      return {1'b0, shifted[15:0]};
    end
  endfunction

  // The negated word loads when XFA returns an out-gather read: its gate opens then.
  lwr_clk_gate u_negated_gate (
    .clk_i     (clk_i),
    .en_i      (clock_enable && ((state == GATHER_OUT && xfa_rvalid_i) || !rst_n_i)),
    .test_en_i (scan_en_i),
    .gclk_o    (negated_clk)
  );

  always_ff @(posedge negated_clk) begin
    negated[31:0] <= -xfa_rdata_i[31:0];
    negated[63:32] <= -xfa_rdata_i[63:32];
  end

  always_ff @(posedge gclk) begin
    {saturated[0], scaled[15:0]} <= scale(negated[31:0], shift_i);
    {saturated[1], scaled[31:16]} <= scale(negated[63:32], shift_i);
  end

  assign cw_req_o = out_write;
  assign cw_addr_o = out_write_count;
  assign cw_data_o = scaled;

endmodule
