Unit interfaces
===============

The units meet at the top level, ``rtl/hinterland_lwr.sv``, which holds only instances and
wires. Each memory is muxed inside the unit that owns it; the other units reach it through that
owner. This page fixes the ports between units so that each can be built and tested alone.

Conventions
-----------

- ``clk_i`` is the ungated clock of the unit's domain. A unit with a clock gate instantiates
  ``lwr_clk_gate`` itself and computes the enable from ungated logic.
- Every clock gate takes the ungated clock of its domain and ``scan_en_i`` as its test enable.
  Besides a unit gate, a unit and each SRAM wrapper give every bank of 8 or more flops that load
  together a bank gate (``u_<bank>_gate``, specification, Clocks). In a unit with a unit gate
  the bank gate's enable is the unit gate's enable AND the bank's load condition. Every gate
  also opens while the unit's reset acts, so the flops of a bank load on every edge then: a
  bank without a reset takes its data input, a bank with one stays cleared.
- ``rst_n_i`` is a synchronised, active-low reset of the unit's domain, used as the flops'
  asynchronous clear. It asserts and releases on clock edges. The clk_core units get the record
  reset, which is active for ``rst_core_n`` and for the clk_core copy of ``rst_cfg_n``.
- A ``full`` output is a level that rises when a record is handed over, with the record's number
  and flags held stable beside it. The consumer answers with a one-cycle ``free`` pulse when it
  has finished reading the memory, and the producer lowers ``full`` in the next cycle.
- A read request presented in cycle ``t`` gives its data with a one-cycle ``rvalid`` in cycle
  ``t + 3``, and read data stay until the next read's data arrive. Requests may be presented
  every cycle. A write presented in cycle ``t`` reaches the macro at the edge that ends cycle
  ``t + 1``.

Wrappers
--------

.. code-block:: systemverilog

   module lwr_sram_1p_1024x32 (          // also lwr_sram_1p_1024x64 with 64-bit data
     input  logic        clk_i,
     input  logic        rst_n_i,
     input  logic        scan_mode_i,
     input  logic        scan_en_i,      // test enable of the bank gates
     input  logic        req_i,
     input  logic        we_i,
     input  logic [9:0]  addr_i,
     input  logic [31:0] wdata_i,
     output logic [31:0] rdata_o,
     output logic        rvalid_o
   );

   module lwr_sram_2p_1024x32 (          // port A reads, port B writes
     input  logic        clk_i,
     input  logic        rst_n_i,
     input  logic        scan_mode_i,
     input  logic        scan_en_i,      // test enable of the bank gates
     input  logic        rd_req_i,
     input  logic [9:0]  rd_addr_i,
     output logic [31:0] rd_data_o,
     output logic        rd_valid_o,
     input  logic        wr_req_i,
     input  logic [9:0]  wr_addr_i,
     input  logic [31:0] wr_data_i
   );

   module lwr_clk_gate (                 // sg13g2_slgcp_1
     input  logic clk_i,
     input  logic en_i,
     input  logic test_en_i,
     output logic gclk_o
   );

A wrapper's registers: ``men_q``, ``wen_q`` and ``ren_q`` (``rd_q`` and ``wr_q`` in the two-port
wrapper), ``read_q`` and the valid flop have a reset and load in every cycle on ``clk_i``. The
address and data flops have no reset and load only with a request of their port, behind the
gate ``u_input_gate`` (``u_rd_input_gate`` and ``u_wr_input_gate``), which opens on ``req_i``
(``rd_req_i``, ``wr_req_i``) or while ``rst_n_i`` is low; the macro therefore sees the address
and data of the last request of its port. The read data register loads in the cycle after a
read, behind ``u_rdata_gate`` (``u_rd_data_gate``), which opens on ``read_q`` or while
``rst_n_i`` is low. The macro's clock pins take ``clk_i`` ungated.

Correlator
----------

.. code-block:: systemverilog

   module lwr_correlator (
     input  logic        clk_i,
     input  logic        rst_n_i,
     input  logic        scan_en_i,
     input  logic [4:0]  shift_i,        // SHIFT, static while busy
     // full ACC bank, read through the accumulator
     input  logic        acc_full_i,
     input  logic [15:0] acc_record_i,
     output logic        acc_free_o,
     output logic        gat_req_o,
     output logic [9:0]  gat_addr_o,
     input  logic [31:0] gat_rdata_i,
     input  logic        gat_rvalid_i,
     // register access to the table, only while stopped and idle
     input  logic        tbl_req_i,      // one-cycle pulse
     input  logic        tbl_we_i,
     input  logic [9:0]  tbl_addr_i,
     input  logic [31:0] tbl_wdata_i,
     output logic        tbl_done_o,     // one-cycle pulse, for reads and writes
     output logic [31:0] tbl_rdata_o,    // valid with tbl_done_o for a read
     // PERM, XFA and XFB wrappers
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
     // CORR, written through the deconvolver
     output logic        corr_full_o,
     output logic [15:0] corr_record_o,
     output logic        corr_flag_o,    // a correlation value saturated
     input  logic        corr_free_i,
     output logic        cw_req_o,
     output logic [9:0]  cw_addr_o,
     output logic [31:0] cw_data_o,
     output logic        busy_o
   );

The correlator writes CORR only while ``corr_full_o`` is low and the deconvolver is not
reading it.

Deconvolver
-----------

.. code-block:: systemverilog

   module lwr_deconvolver (
     input  logic        clk_i,
     input  logic        rst_n_i,
     input  logic        scan_en_i,
     input  logic [16*lwr_pkg::KERNEL_TAPS-1:0] kernel_i,   // tap t in [16t+15:16t]
     // record from the correlator and its CORR writes
     input  logic        corr_full_i,
     input  logic [15:0] corr_record_i,
     input  logic        corr_flag_i,
     output logic        corr_free_o,
     input  logic        cw_req_i,
     input  logic [9:0]  cw_addr_i,
     input  logic [31:0] cw_data_i,
     // CORR, EST0 and EST1 wrappers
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
     // final estimate to the report
     output logic        est_full_o,
     output logic [15:0] est_record_o,
     output logic [1:0]  est_flags_o,    // {deconvolution, correlation}
     input  logic        est_free_i,
     input  logic        er_req_i,       // EST0 reads, only while est_full_o is high
     input  logic [9:0]  er_addr_i,
     output logic [31:0] er_rdata_o,
     output logic        er_rvalid_o,
     output logic        busy_o,
     output logic [7:0]  depth_o         // DECONV_DEPTH
   );

Report
------

.. code-block:: systemverilog

   module lwr_report (
     input  logic        clk_core_i,
     input  logic        rst_core_n_i,   // record reset
     input  logic        clk_cfg_i,
     input  logic        rst_cfg_n_i,
     input  logic        scan_en_i,
     input  logic        est_full_i,
     input  logic [15:0] est_record_i,
     input  logic [1:0]  est_flags_i,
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
     output logic [15:0] records_o,      // clk_cfg, RECORDS
     output logic        busy_o          // clk_core
   );

The report's clk_core registers run on its unit gate (``u_core_gate``) but for the EST0 read
address and the four beat FIFO entries, each behind a bank gate of its own (``u_addr_gate``,
``u_fifo0_gate`` to ``u_fifo3_gate``). On clk_cfg the output beat (``rpt_data_o``,
``rpt_last_o``, ``rpt_abort_o`` and the open-record flag) loads only when a beat moves to the
port, behind ``u_out_gate``; its enable reads ``rpt_ready_i`` and the clk_core write pointer.

Registers
---------

.. code-block:: systemverilog

   module lwr_regs (
     input  logic        clk_cfg_i,
     input  logic        rst_cfg_n_i,
     input  logic        clk_core_i,
     input  logic        rst_core_n_i,   // record reset
     input  logic        scan_en_i,
     input  logic        reg_req_i,
     input  logic        reg_we_i,
     input  logic [11:0] reg_addr_i,
     input  logic [31:0] reg_wdata_i,
     output logic        reg_ack_o,
     output logic        reg_err_o,
     output logic [31:0] reg_rdata_o,
     output logic        run_o,          // CTRL.RUN, clk_cfg
     output logic [4:0]  shift_o,
     output logic [16*lwr_pkg::KERNEL_TAPS-1:0] kernel_o,
     input  logic        running_i,      // clk_core
     input  logic [3:0]  busy_i,         // clk_core: accumulator, correlator, deconvolver, report
     input  logic [15:0] drops_i,        // clk_core
     input  logic [7:0]  depth_i,        // clk_core
     input  logic [15:0] records_i,      // clk_cfg
     output logic        tbl_req_o,      // clk_core, one-cycle pulse
     output logic        tbl_we_o,
     output logic [9:0]  tbl_addr_o,
     output logic [31:0] tbl_wdata_o,
     input  logic        tbl_done_i,
     input  logic [31:0] tbl_rdata_i
   );

``lwr_regs`` registers the port inputs and outputs at the east pins. ``run_o`` is sampled by the
sequence on clk_core; every clk_core to clk_cfg path is a synchronous single-cycle path. The
control, ``SHIFT`` and kernel registers each load only for a write to them, behind their own
clk_cfg gates (``u_ctrl_gate``, ``u_shift_gate``, ``u_kernel_gate``). The table read data
register (``table_rdata_q``, on clk_core) loads only on ``tbl_done_i``, behind
``u_table_rdata_gate``; the port input registers load in every clk_cfg cycle.
