hinterland-lwr specification
============================

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of a
full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver, sums 16
sequence periods of ADC samples, correlates the sum with the sequence by a fast Hadamard transform,
sharpens the result with six Richardson-Lucy iterations against a programmable system response,
and streams the estimate to the host. It is one flat block in IHP SG13G2 with eight SRAM macros,
clocked at 100 MHz in its core.

The ports and registers are specified in the interface document (``doc/interface.rst``). This
document gives the units, the numbers, the clocks, the resets, the test mode and the floorplan.

Units and data flow
-------------------

A bin is one ADC sample position within a sequence period. There are 1,023 chips of two samples
each, so 2,046 bins, and bin ``n = 2c + p`` is sample phase ``p`` of chip ``c``. Every memory
word holds the two phases of one chip, phase 0 in bits [15:0] and phase 1 in bits [31:16]. A
record is 16 accumulated sequence periods, ``T = 16 x 1,023 = 16,368`` clk_core cycles.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 12 72

   * - instance
     - clock
     - function
   * - ``u_clocks``
     - clk_smp
     - scan clock mux, 2-bit phase counter, dividing clock gates, forwarded clocks
   * - ``u_resets``
     - each
     - reset synchronisers and the clk_core copy of the clk_cfg reset
   * - ``u_capture``
     - clk_smp, clk_core
     - registers each sample at the west pins and pairs the two newest samples on each clk_core
       edge
   * - ``u_sequence``
     - clk_core
     - LFSR, ``seq_chip_o``, chip and period counters, record start and stop
   * - ``u_accumulator``
     - clk_core
     - read-modify-write of one word a cycle into the filling bank, bank swap and record drop
   * - ``u_correlator``
     - clk_core
     - in-gather, ten Hadamard stages, out-gather with negation, clamp, shift and saturation
   * - ``u_deconvolver``
     - clk_core
     - six Richardson-Lucy iterations, one bin a cycle
   * - ``u_report``
     - clk_core, clk_cfg
     - reads the final estimate and streams it on the report port
   * - ``u_regs``
     - clk_cfg
     - register port, control and status, kernel, table access

The stages pass whole records by handshakes on the memories that they share. Each producer
raises a ``full`` level and holds the record's number and flags with it; the consumer returns a
one-cycle ``free`` pulse when it has finished reading the memory.

.. list-table:: Record handshakes (all clk_core)
   :header-rows: 1

   * - memory
     - producer
     - consumer
     - freed when
   * - ACC bank
     - accumulator
     - correlator
     - the in-gather has read the bank
   * - CORR
     - correlator
     - deconvolver
     - the sixth iteration has read CORR
   * - EST0
     - deconvolver
     - report
     - the report has read the last word

The accumulator never waits. When a record ends and the correlator still holds the other bank,
the record just completed is discarded, the same bank fills again and the drop counter
increments. This is the only place where a record is lost. The correlator waits for CORR to be
free before its out-gather, and the deconvolver waits for EST0 to be free before its second
iteration, which is the first to write EST0. With ``rpt_ready_i`` high the chain keeps up: a
report may start about ``2T + 8,600`` cycles after the record's first sample and must free EST0
before the next record's second iteration, about ``2T + 14,500``. That leaves 5,900 clk_core
cycles for the 2,048 that the report needs. These two figures are estimates, not port timing. A
host may hold ``rpt_ready_i`` low for up to 1,900 clk_cfg cycles of each record without a drop.

Capture
~~~~~~~

Each sample is registered at the west pins on clk_smp, and the capture pairs them into one word
a clk_core cycle. Bins are aligned to the pin: while ``seq_chip_o`` shows chip ``c``, the samples
taken at the next two clk_smp edges are phases 0 and 1 of chip ``c``. Phase 0 is thus the sample
taken midway through the chip and phase 1 the one taken at the clk_core edge that ends it. A return with no delay therefore lands in bins ``2c`` and ``2c+1``, and a
delay of ``d`` clk_smp cycles moves it by ``d`` bins.

Sequence
~~~~~~~~

The LFSR is a 10-bit Fibonacci register for ``x^10 + x^7 + 1``. Its state ``r`` starts at
``10'h3FF`` at chip 0 of every period, the chip is ``r[9]``, and the next state is
``{r[8:0], r[9] ^ r[2]}``. The sequence has a period of 1,023 chips and chip 0 is 1.

Record start is the acknowledgement of the register write that sets ``CTRL.RUN``. The first chip
of the sequence reaches ``seq_chip_o`` at most 4 clk_core cycles after the clk_core edge that
launches that acknowledgement, and the count is the same in every phase of the clock counter.
After ``rst_core_n`` ends with ``CTRL.RUN`` at 1, the first chip reaches ``seq_chip_o`` 2
clk_core cycles after the edge at which the reset ends. While the ranger is stopped or in reset,
``seq_chip_o`` is 0.

The first sequence period after record start is sent but not accumulated, so every accumulated
period sees a periodic sequence, also for a return delayed by up to one period (2,046 bins); a
longer delay finds no chips in part of record 0. Records then follow
back to back: record ``r`` accumulates periods ``16r + 1`` to ``16r + 16`` after the start.

Clearing ``CTRL.RUN`` stops the sequence at once: ``seq_chip_o`` returns to 0 and the partial
record in the filling bank is discarded. Records that the accumulator has completed drain
through the correlator, deconvolver and report as usual. Setting ``CTRL.RUN`` again, during
the drain or after it, starts a new record with the latency above, and record numbers start
again at 0.

Accumulator
~~~~~~~~~~~

Two two-port macros, ``u_mem_acc0`` and ``u_mem_acc1``, are the banks. The filling bank is read
on port A and written on port B two or three cycles later, one word a cycle. The first period
of a record writes the pair without adding. Sums are 16-bit unsigned per phase, and
``16 x 4,095 = 65,520`` cannot overflow. Word 1023 is never written. A record's number counts
the records that the accumulator has completed since the start, dropped ones included, so a gap
in the numbers on the report port shows a drop.

Correlator
~~~~~~~~~~

The correlator computes, for every lag ``t`` and each phase, the circular correlation of the
sum with the ±1 sequence, in which chip 1 stands for -1. The permutation table ``PERM`` maps the
sequence onto the Hadamard transform:

1. In-gather: for ``k = 0 .. 1023``, word ``k`` of XFA is ``ACC[PERM[k].in]``, each phase
   zero-extended to 32 bits. An ``in`` index of 1023 gives 0.
2. Ten radix-2 stages. Stage ``s`` (``s = 0 .. 9``) pairs words ``i`` and ``i + 2^s`` with bit
   ``s`` of ``i`` clear and writes ``a + b`` to word ``i`` and ``a - b`` to word ``i + 2^s``,
   each phase in 32-bit two's complement. Stage 0 reads XFA and writes XFB, and the stages
   alternate, so the tenth writes XFA. Values need 27 bits and never overflow.
3. Out-gather: for ``j = 0 .. 1022``, word ``j`` of CORR is ``scale(-XFA[PERM[j].out])``,
   per phase, where ``scale(v) = 0`` for ``v <= 0`` and otherwise
   ``min(v >> SHIFT, 65535)``. ``SHIFT`` is the correlation shift register.

The negation is needed because the transform maps chip 1 to -1 and an m-sequence has 512 ones:
without it every return comes out negative and the clamp removes it. With it, a target of
amplitude ``A`` over a background ``B`` gives ``16 (512 A + B)`` at its lag and ``16 B``
elsewhere. A record's correlation flag is set when any value exceeded 65535 and was limited to it.

The table is computed offline from the LFSR. ``PERM[k].in`` is the chip index ``c`` whose LFSR
state equals ``k`` (1023 for ``k = 0``), and ``PERM[t].out`` is the mask ``a_t`` for which
``parity(a_t & r_c)`` equals the chip ``t`` places earlier, for every ``c``. The reference model
computes both and checks the transform against a direct correlation.

Deconvolver
~~~~~~~~~~~

The deconvolver runs six Richardson-Lucy iterations over the 2,046 bins, circularly, one bin a
cycle. ``y`` is CORR, ``x0 = y``, ``h`` is the kernel of ``KERNEL_TAPS`` 16-bit taps in Q1.15
(32768 is 1.0), and all arithmetic is on unsigned integers:

.. code-block:: text

   F[n]  = sum over t of h[t] * x[(n - t) mod 2046]
   f[n]  = F[n] >> 15
   q[n]  = 0                                   if f[n] = 0
         = min(floor(y[n] * 2^14 / f[n]), 2^18 - 1)   otherwise
   G[n]  = sum over t of h[t] * q[(n + t) mod 2046]
   g[n]  = G[n] >> 15
   x'[n] = min((x[n] * g[n]) >> 14, 65535)

``q`` and ``g`` are Q4.14. The result for a zero denominator is 0, so a bin whose window holds
no estimate stays at 0 as the algorithm requires. A record's deconvolution flag is set when any
``x'`` of any iteration exceeded 65535 and was limited to it.

Iteration 1 reads CORR for both ``x`` and ``y`` and writes EST1. Each later iteration reads CORR
and the estimate memory that the previous one wrote, and writes the other, so iteration 6
writes EST0, which holds the final estimate. Because a word holds two bins, each memory is
accessed at most once every two cycles by each stream, and a single-port macro serves both the
window read and the later read of ``x[n]`` for the product. An iteration first reads the last
``KERNEL_TAPS - 1`` bins for the circular window, and the backward sum keeps the first
``KERNEL_TAPS - 1`` ratios for its wrap-around.

The depth from the read of an estimate word to the write of the same word of the next estimate
is at most 40 clk_core cycles: 2 for the macro and its output register, ``KERNEL_TAPS - 1`` for
the window, about 3 for the forward sum, at most 12 for the divider, about 3 for the backward
sum, 2 for the final product and 2 to write. The divider is a restoring divider, pipelined with
a fixed latency and one result a cycle. The deconvolver measures this depth on word 0 of each
iteration and reports it in the ``DECONV_DEPTH`` register. Six iterations take about
``6 x (2,046 + pre-roll + depth) = 12,600`` cycles of the 13,000 budget.

The depth is fixed by the pipeline for a tap count. Counted in the RTL from the cycle that
presents the window read of word 0 to the cycle that presents the write of word 0 of the next
estimate, it is the sum of the deconvolver's schedule constants: ``MEM_LATENCY`` (3) and 2
more cycles up to the first bin's forward sum, ``FORWARD`` (3), ``DIVIDE`` (9),
``KERNEL_TAPS`` for the backward window, ``BACKWARD`` (3), one alignment cycle when
``KERNEL_TAPS`` is odd (so that the product reads fall on odd cycles) and ``PRODUCT`` (2):

.. code-block:: text

   DECONV_DEPTH = 22 + KERNEL_TAPS + (KERNEL_TAPS mod 2)

.. list-table:: DECONV_DEPTH for each tap count that the architecture accepts
   :header-rows: 1

   * - ``KERNEL_TAPS``
     - 5
     - 6
     - 7
   * - ``DECONV_DEPTH`` (clk_core cycles)
     - 28
     - 28
     - 30

The register holds 0 after a reset and this value from the write of word 0 in the first
iteration of the first record on.

Report
~~~~~~

The report reads EST0 on clk_core and streams one header beat and 1,023 data beats on clk_cfg.
Data beat ``j`` is EST0 word ``j``. The framing, the abort rule and the header are in the
interface document.

From release 1.1 the header carries ``SHIFT`` in bits [6:2], read directly from the clk_cfg
register when the header enters the beat FIFO. It equals the shift with which the correlator
scaled the record. A write of ``SHIFT`` is refused unless the ranger is stopped and idle, and
``STATUS.BUSY`` stays 1 from the accumulator's full bank to the record's last beat, because the
units hand the record over on one clk_core edge. ``rst_cfg_n`` sets ``SHIFT`` to 8 one clk_core
cycle before its clk_core copy aborts the record. A header or correlation value made in that
cycle is discarded with the record and never reaches the port. The RTL reading behind this is in
the release 1.1 design note (Why the header carries the shift that the correlator used).

Numbers
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ADC sample
     - 12-bit unsigned
   * - accumulated sum
     - 16-bit unsigned per phase
   * - transform value
     - 32-bit two's complement per phase, 27 bits used
   * - correlation ``y``
     - 16-bit unsigned: clamped at 0, shifted right by ``SHIFT``, saturated
   * - kernel tap ``h``
     - 16-bit unsigned, Q1.15
   * - ratio ``q``, back-projection ``g``
     - 18 and 22 bits unsigned, Q4.14
   * - estimate ``x``
     - 16-bit unsigned, saturated

Every shift truncates toward zero and every saturation is to the largest value of the format.
The reference model uses the same integer operations and is bit-exact with the RTL.

Sizing
------

``KERNEL_TAPS`` in ``lwr_pkg`` sets the kernel length, which moves the cell count most: each
tap adds two 16-bit multipliers and their registers to the deconvolver. The architecture
accepts 5 to 7 taps. The value is set from the cell count at the first synthesis so that the
block comes nearest the estimate of 32,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_mem_acc0``, ``u_mem_acc1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - accumulator banks. Port A reads the filling bank, or the full bank for the in-gather;
       port B writes the filling bank.
   * - ``u_mem_perm``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - permutation table: ``in`` in [9:0], ``out`` in [25:16]. Read by both gathers; written
       and read by the register port while the ranger is stopped and idle.
   * - ``u_mem_xfa``, ``u_mem_xfb``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - Hadamard ping-pong, phase 1 in [63:32], phase 0 in [31:0]
   * - ``u_mem_corr``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - correlation ``y``, written by the out-gather and read by every iteration
   * - ``u_mem_est0``, ``u_mem_est1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - estimate ping-pong. EST0 holds the final estimate.

Each macro sits behind a wrapper (``lwr_sram_2p_1024x32``, ``lwr_sram_1p_1024x32``,
``lwr_sram_1p_1024x64``) at the top level. A wrapper drives every macro input from a flop next to
the macro, registers every data output next to the macro, ties the BIST inputs to 0, ``A_DLY``
and ``B_DLY`` to 1 and the bit masks to all ones, and holds ``MEN`` low in scan mode. A request
presented to a wrapper in cycle ``t`` gives read data in cycle ``t + 3``: the input flop, the
macro and the output register. A request with ``we_i`` high is a write and drives ``WEN``
alone; one with ``we_i`` low is a read and drives ``REN`` alone, so a single-port macro never
sees ``REN`` and ``WEN`` high in the same cycle. The address and data flops have no reset and
load only with a request (``req_i``, or per port ``rd_req_i`` and ``wr_req_i``), and the output
register only in the cycle after a read (``read_q``), each behind a bank clock gate (Clocks);
the ``MEN``, ``WEN``, ``REN``, ``read_q`` and valid flops have a reset and stay on the ungated
clk_core tree. At the slow corner the macro's clock to ``DOUT`` is 7.25 to 7.41 ns, so
nothing but the output register follows a read, and its input hold is 0.85 ns (address) to 1.05
ns (data).

Access schedule
~~~~~~~~~~~~~~~

Each unit reads and writes its memories on a fixed schedule, one access a cycle per port. The
table gives the macro's read enables (``MEN`` and ``REN``) and write enables (``MEN`` and
``WEN``) for one record in each pass that uses the memory. ``P`` is the window's pre-roll in
words, ``KERNEL_TAPS / 2`` rounded down (2 at 5 taps, 3 at 6 and 7): an iteration first reads
the last ``KERNEL_TAPS - 1`` bins, ``P`` words. A deconvolver iteration reads its ``x`` memory
``P + 1,023`` times for the window and 1,023 times for the product, and writes 1,023 words. The
figures follow from the RTL's counters and from the reference model's loops (16 periods of
1,023 words, a 1,024-word transform, 1,023 words out, six iterations).

.. list-table:: SRAM enables per record (5 taps in brackets)
   :header-rows: 1
   :widths: 16 22 31 31

   * - memory
     - pass
     - read enables
     - write enables
   * - filling ACC bank
     - accumulation of one record
     - ``15 x 1,023`` = 15,345 (periods 2 to 16; period 1 writes without reading)
     - ``16 x 1,023`` = 16,368
   * - full ACC bank
     - correlator in-gather
     - 1,024
     - 0
   * - PERM
     - correlator pass
     - 1,024 (in-gather) + 1,023 (out-gather) = 2,047
     - 0
   * - XFA
     - correlator pass
     - 5 x 1,024 (stages 0, 2, 4, 6, 8) + 1,023 (out-gather) = 6,143
     - 1,024 (in-gather) + 5 x 1,024 (stages 1, 3, 5, 7, 9) = 6,144
   * - XFB
     - correlator pass
     - 5 x 1,024 = 5,120
     - 5 x 1,024 = 5,120
   * - CORR
     - correlator out-gather
     - 0
     - 1,023
   * - CORR
     - deconvolver pass
     - ``P + 7 x 1,023`` (7,163): iteration 1 window and product, iterations 2 to 6 ``y``
     - 0
   * - EST1
     - deconvolver pass
     - ``3 (P + 2,046)`` (6,144): iterations 2, 4, 6
     - ``3 x 1,023`` = 3,069: iterations 1, 3, 5
   * - EST0
     - deconvolver pass
     - ``2 (P + 2,046)`` (4,096): iterations 3, 5
     - ``3 x 1,023`` = 3,069: iterations 2, 4, 6
   * - EST0
     - report, while EST0 is full
     - 1,023 (the header reads no word)
     - 0

No read enable is high in a write cycle of a single-port macro (PERM, XFA, XFB, CORR, EST0,
EST1). The two ports of an ACC bank work at once: in the filling bank port A reads word ``w``
while port B writes an earlier word. The register port's table accesses to PERM come only while
the ranger is stopped and idle and are outside these passes. A stop or a record reset cuts a
pass, whose counts are then smaller.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_smp``
     - 5 ns
     - port, the ADC clock from the chip clock generator
   * - ``clk_core``
     - 10 ns
     - clock gate on clk_smp passing one pulse in two, high 2.5 ns
   * - ``clk_cfg``
     - 20 ns
     - clock gate on clk_smp passing one pulse in four, high 2.5 ns
   * - ``clk_cfg_o``
     - 20 ns
     - output port, clk_cfg forwarded to the host bridge
   * - ``clk_core_o``
     - 10 ns
     - output port, clk_core forwarded to the laser driver
   * - ``scan_clk``
     - 40 ns
     - port, scan shift only

``clk_smp`` passes the scan clock mux (``lwr_clk_mux``) and runs along the centre line of the
logic band to the clock root at the band centre. There a 2-bit counter on clk_smp, which has no
reset and counts from any state, drives the enables of two clock gates (``lwr_clk_gate`` around
``sg13g2_slgcp_1``). The clk_core gate is enabled by counter bit 0 and the clk_cfg gate by both
bits, so clk_core rises only with clk_smp and clk_cfg only with clk_core. The clk_smp branch
leaves the root through a third clock gate that is always enabled, so that the three trees start
at one point within one cell delay. A block reset never stops a clock. The SDC defines clk_core
and clk_cfg with ``create_generated_clock -edges`` on the gate outputs.

``clk_cfg_o`` is taken from the clk_cfg tree at the east edge at the depth of the east port
registers, and ``clk_core_o`` from the clk_core tree at the west edge at the depth of the chip
register. Each is a generated clock on its port, and the data beside it count from it.

Below the root, clock gates stop the clocks of registers that do not load. Each is an
``lwr_clk_gate`` whose clock input is its domain's root clock, the clk_core or clk_cfg output of
the clock root, never the output of another gate, and whose test enable is ``scan_en``.

- Unit gates stop a unit while it is idle: the correlator (``u_correlator.u_clk_gate``), the
  deconvolver (``u_deconvolver.u_clk_gate``) and the report's clk_core side
  (``u_report.u_core_gate``) on clk_core. On clk_cfg the control, ``SHIFT`` and kernel registers
  of the register block have one gate each (``u_ctrl_gate``, ``u_shift_gate``, one
  ``u_kernel_gate`` per tap), open only for a write of that register.
- Bank gates stop a bank of registers that load together, in place of the enable multiplexers
  of their flops. Every bank of 8 or more flops with one load condition has one gate, named
  ``u_<bank>_gate`` beside the bank; the table below lists the 45. In a unit with a unit gate,
  a bank gate's enable is the unit gate's enable AND the bank's load condition, and the bank's
  flops take the bank gate's clock alone. Flops whose load condition is not shared by 8 or more,
  and the pipelines that load in every cycle of their unit, stay on the unit's clock.
- Every gate below the root opens on every condition that changes its registers, synchronous
  clears included (the accumulator's record number clears while the sequence is stopped, so
  its gate is open then), and while its domain's reset acts: the record reset on clk_core
  (``rst_core_n`` synchronised, or the clk_core copy of the synchronised ``rst_cfg_n``), the
  synchronised ``rst_cfg_n`` on clk_cfg. Every register therefore sees clock edges while a
  reset acts, and a two-state simulation from a random start clears the registers with a reset
  as the silicon's asynchronous clear does.
- In shift mode ``scan_en`` opens every gate (Test mode).

All eight macros, ten clock pins, hang on the ungated clk_core tree, 0.1 to 0.3 ns ahead of their
interface registers. The kit's Liberty for the three macros (``RM_IHPSG13_2P_1024x32``,
``RM_IHPSG13_1P_1024x32`` and ``RM_IHPSG13_1P_1024x64``, typical corner) gives a clock pin 0 rise
and fall internal power while its port's ``MEN``, ``WEN`` and ``REN`` are low, which the wrappers
hold between accesses (0.50 to 0.53 for ``WEN`` alone and 0.36 for ``REN`` alone, against 48 to
118 for an access). A gate on the macro clock pin would save only the switching of the pin's
3.8 fF, so the pins stay on the ungated tree.

.. list-table:: Bank clock gates. Flops: per bank in the RTL. Enable: what opens the gate besides
   the reset and, in the correlator, the deconvolver and the report's clk_core side, the unit
   gate's enable.
   :header-rows: 1
   :widths: 30 30 8 32

   * - gate
     - registers
     - flops
     - enable
   * - ``u_accumulator.u_swap_gate``
     - ``acc_record_o``, ``fill_bank``
     - 17
     - ``swap``: record end with a free bank
   * - ``u_accumulator.u_drops_gate``
     - ``drops_o``
     - 16
     - ``drop``: record end with both banks full
   * - ``u_accumulator.u_record_gate``
     - ``record``
     - 16
     - ``!running_i`` (clear) or record end
   * - ``u_mem_acc0``, ``u_mem_acc1``: ``u_rd_input_gate``
     - ``rd_addr_q``
     - 10
     - ``rd_req_i``
   * - ``u_mem_acc0``, ``u_mem_acc1``: ``u_wr_input_gate``
     - ``wr_addr_q``, ``wr_data_q``
     - 42
     - ``wr_req_i``
   * - ``u_mem_acc0``, ``u_mem_acc1``: ``u_rd_data_gate``
     - ``rd_data_o``
     - 32
     - ``read_q`` (register)
   * - ``u_correlator.u_count_gate``
     - ``count``
     - 11
     - record start, or state ``GATHER_IN``, ``TRANSFORM`` or ``GATHER_OUT``
   * - ``u_correlator.u_record_gate``
     - ``record``
     - 16
     - record start (``IDLE`` and ``acc_full_i``)
   * - ``u_correlator.u_corr_record_gate``
     - ``corr_record_o``, ``corr_flag_o``
     - 17
     - last count of ``GATHER_OUT``
   * - ``u_correlator.u_table_gate``
     - ``table_data``
     - 32
     - ``perm_rvalid_i`` and ``table_pipe[2]`` (registers)
   * - ``u_correlator.u_index_gate``
     - ``index``, ``index_unused``
     - 11
     - ``perm_rvalid_i`` (register)
   * - ``u_correlator.u_gather_gate``
     - ``gather_word``
     - 32
     - ``gat_rvalid_i`` (register)
   * - ``u_correlator.u_operand_gate``
     - ``operand``
     - 64
     - first word of a butterfly pair arrives
   * - ``u_correlator.u_butterfly_gate``
     - ``sum``, ``difference``
     - 128
     - second word of a butterfly pair arrives
   * - ``u_correlator.u_negated_gate``
     - ``negated``
     - 64
     - XFA read data in ``GATHER_OUT``
   * - ``u_mem_perm``, ``u_mem_corr``, ``u_mem_est0``, ``u_mem_est1``: ``u_input_gate``
     - ``addr_q``, ``wdata_q``
     - 42
     - ``req_i``
   * - ``u_mem_xfa``, ``u_mem_xfb``: ``u_input_gate``
     - ``addr_q``, ``wdata_q``
     - 74
     - ``req_i``
   * - ``u_mem_perm``, ``u_mem_corr``, ``u_mem_est0``, ``u_mem_est1``: ``u_rdata_gate``
     - ``rdata_o``
     - 32
     - ``read_q`` (register)
   * - ``u_mem_xfa``, ``u_mem_xfb``: ``u_rdata_gate``
     - ``rdata_o``
     - 64
     - ``read_q`` (register)
   * - ``u_deconvolver.u_record_gate``
     - ``record``, ``corr_flag``
     - 17
     - record start (``IDLE`` and ``corr_full_i``)
   * - ``u_deconvolver.u_cycle_gate``
     - ``cycle``, ``saturated_any``
     - 13
     - record start or state ``RUN``
   * - ``u_deconvolver.u_est_record_gate``
     - ``est_record_o``, ``est_flags_o``
     - 18
     - ``finish``: last cycle of the last iteration
   * - ``u_deconvolver.u_depth_gate``
     - ``depth_o``
     - 8
     - estimate write of word 0
   * - ``u_deconvolver.u_window_high_gate``
     - ``window_high``
     - 16
     - window word arrives
   * - ``u_deconvolver.u_ratio_saved_gate``
     - ``ratio_saved``
     - 72
     - ``capture`` or ``replay``
   * - ``u_deconvolver.u_product_high_gate``
     - ``product_high``
     - 16
     - product word arrives
   * - ``u_deconvolver.u_estimate_hold_gate``
     - ``estimate_hold``
     - 16
     - ``cycle[0]`` between estimate writes (register)
   * - ``u_report.u_addr_gate``
     - ``addr_q``
     - 10
     - ``issue``: a read of EST0 issues
   * - ``u_report.u_fifo0_gate`` to ``u_fifo3_gate``
     - ``fifo_data_q[i]``, ``fifo_last_q[i]``
     - 33 each
     - header or data beat written to entry ``i``
   * - ``u_report.u_out_gate`` (clk_cfg)
     - ``out_data_q``, ``out_last_q``, ``out_abort_q``, ``open_q``
     - 35
     - ``out_load``: a beat moves to the port
   * - ``u_regs.u_table_rdata_gate``
     - ``table_rdata_q``
     - 32
     - ``tbl_done_i`` (register)

Enables. Every enable comes from registers of the gate's domain; ``u_report.u_out_gate`` also
reads the ``rpt_ready_i`` input (timed against ``clk_cfg_o`` with 10 ns of the 20 ns period
outside) and the clk_core write pointer, which the clk_cfg side of the report reads directly as a
synchronous single-cycle path. Where the load condition is known a cycle earlier the enable is a
register loaded from it (``register`` in the table): the wrappers' read data gates (``read_q``,
registered from ``ren_q`` or ``rd_q``), ``u_correlator.u_index_gate`` (PERM's ``rvalid_o``),
``u_correlator.u_gather_gate`` (the accumulator's ``gather_valid[2]``),
``u_correlator.u_table_gate`` (PERM's ``rvalid_o`` and ``table_pipe[2]``),
``u_regs.u_table_rdata_gate`` (the correlator's ``table_pipe[3]``) and
``u_deconvolver.u_estimate_hold_gate`` (``cycle[0]``). In the correlator and the deconvolver
the AND with the unit gate's enable puts such a condition behind the unit enable's logic all the
same. The other enables (``logic``) are combinational conditions of registers: the requests, arrivals and
counts they test are made in the cycle they act in, and registering them a cycle ahead would
repeat the units' next-state logic.

The enable path runs from the registers to the gate at the band centre. The table gives its
longest path in cells (buffers and inverters included) in the netlist of ``make synth`` at
commit 0549a9b, as ``make gate-enables`` writes it to ``runs/gate_enables.txt``: over all paths,
and over the paths that neither start in nor pass through the reset block, with that path's
start. The paths through the reset block are the record reset's, from the synchroniser's second
stage. On the same netlist the unit gates' enables are 7 (report), 11 (deconvolver), 19
(correlator, through the deconvolver's ``corr_free_o``) and 14 (register block) cells deep.

.. list-table:: Enable depth of the bank gates, in cells, ``make synth`` at commit 0549a9b
   :header-rows: 1
   :widths: 34 12 10 12 32

   * - gate
     - enable
     - all paths
     - without the reset
     - start of the longest path without the reset
   * - ``u_mem_est0.u_input_gate``
     - logic
     - 25
     - 25
     - ``u_deconvolver.cycle[7]``
   * - ``u_mem_est1.u_input_gate``
     - logic
     - 24
     - 24
     - ``u_deconvolver.cycle[7]``
   * - ``u_mem_corr.u_input_gate``
     - logic
     - 23
     - 23
     - ``u_deconvolver.cycle[7]``
   * - ``u_correlator.u_gather_gate``
     - register
     - 21
     - 21
     - ``u_deconvolver.cycle[7]``
   * - ``u_correlator.u_index_gate``
     - register
     - 21
     - 21
     - ``u_deconvolver.cycle[7]``
   * - ``u_deconvolver.u_depth_gate``
     - logic
     - 21
     - 21
     - ``u_deconvolver.cycle[7]``
   * - ``u_deconvolver.u_est_record_gate``
     - logic
     - 19
     - 19
     - ``u_deconvolver.cycle[7]``
   * - ``u_mem_xfa.u_input_gate``
     - logic
     - 19
     - 19
     - ``u_correlator.stage[0]``
   * - ``u_mem_xfb.u_input_gate``
     - logic
     - 19
     - 19
     - ``u_correlator.stage[0]``
   * - ``u_correlator.u_butterfly_gate``
     - logic
     - 17
     - 17
     - ``u_correlator.stage[0]``
   * - ``u_correlator.u_operand_gate``
     - logic
     - 17
     - 17
     - ``u_correlator.stage[0]``
   * - ``u_deconvolver.u_ratio_saved_gate``
     - logic
     - 17
     - 17
     - ``u_deconvolver.cycle[7]``
   * - ``u_mem_acc0.u_rd_input_gate``
     - logic
     - 17
     - 17
     - ``u_correlator.count[6]``
   * - ``u_mem_acc1.u_rd_input_gate``
     - logic
     - 17
     - 17
     - ``u_correlator.count[6]``
   * - ``u_accumulator.u_drops_gate``
     - logic
     - 15
     - 15
     - ``u_correlator.count[6]``
   * - ``u_accumulator.u_swap_gate``
     - logic
     - 14
     - 14
     - ``u_correlator.count[6]``
   * - ``u_correlator.u_corr_record_gate``
     - logic
     - 12
     - 12
     - ``u_correlator.count[6]``
   * - ``u_deconvolver.u_product_high_gate``
     - logic
     - 12
     - 12
     - ``u_deconvolver.iteration[0]``
   * - ``u_deconvolver.u_window_high_gate``
     - logic
     - 12
     - 12
     - ``u_deconvolver.iteration[0]``
   * - ``u_mem_perm.u_input_gate``
     - logic
     - 12
     - 12
     - ``u_correlator.count[2]``
   * - ``u_deconvolver.u_estimate_hold_gate``
     - register
     - 11
     - 11
     - ``u_deconvolver.state[0]``
   * - ``u_mem_acc1.u_wr_input_gate``
     - logic
     - 9
     - 9
     - ``u_accumulator.pipe_bank[2]``
   * - ``u_report.u_fifo0_gate``
     - logic
     - 9
     - 9
     - ``u_deconvolver.est_full_o``
   * - ``u_report.u_fifo1_gate``
     - logic
     - 9
     - 9
     - ``u_deconvolver.est_full_o``
   * - ``u_report.u_fifo2_gate``
     - logic
     - 9
     - 9
     - ``u_deconvolver.est_full_o``
   * - ``u_report.u_fifo3_gate``
     - logic
     - 9
     - 9
     - ``u_deconvolver.est_full_o``
   * - ``u_deconvolver.u_cycle_gate``
     - logic
     - 8
     - 8
     - ``u_deconvolver.state[0]``
   * - ``u_mem_acc0.u_wr_input_gate``
     - logic
     - 8
     - 8
     - ``u_accumulator.pipe_bank[2]``
   * - ``u_accumulator.u_record_gate``
     - logic
     - 7
     - 7
     - ``u_sequence.word_addr_o[0]``
   * - ``u_report.u_out_gate``
     - logic
     - 7
     - 7
     - ``u_report.read_ptr_q[1]``
   * - ``u_correlator.u_count_gate``
     - logic
     - 8
     - 5
     - ``u_correlator.state[3]``
   * - ``u_report.u_addr_gate``
     - logic
     - 7
     - 5
     - ``u_report.read_ptr_q[1]``
   * - ``u_deconvolver.u_record_gate``
     - logic
     - 6
     - 4
     - ``u_deconvolver.state[1]``
   * - ``u_correlator.u_negated_gate``
     - logic
     - 6
     - 3
     - ``u_correlator.state[1]``
   * - ``u_correlator.u_record_gate``
     - logic
     - 6
     - 3
     - ``u_correlator.state[0]``
   * - ``u_correlator.u_table_gate``
     - register
     - 6
     - 2
     - ``u_mem_perm.rvalid_o``
   * - ``u_mem_acc0.u_rd_data_gate``
     - register
     - 5
     - 2
     - ``u_mem_acc0.read_q``
   * - ``u_mem_acc1.u_rd_data_gate``
     - register
     - 5
     - 2
     - ``u_mem_acc1.read_q``
   * - ``u_mem_corr.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_corr.read_q``
   * - ``u_mem_est0.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_est0.read_q``
   * - ``u_mem_est1.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_est1.read_q``
   * - ``u_mem_perm.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_perm.read_q``
   * - ``u_mem_xfa.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_xfa.read_q``
   * - ``u_mem_xfb.u_rdata_gate``
     - register
     - 5
     - 2
     - ``u_mem_xfb.read_q``
   * - ``u_regs.u_table_rdata_gate``
     - register
     - 5
     - 2
     - ``u_correlator.table_pipe[3]``

All functional paths between clk_smp, clk_core and clk_cfg are timed as synchronous single-cycle
paths, register to register. There is no data path from clk_core to clk_smp. A path from
clk_core to clk_cfg is timed over one clk_core period, because every clk_cfg edge is also a
clk_core edge.

The tree stage (``flow/cts.tcl``) builds this structure as follows.

- The scan clock mux stands at the west edge beside the ``clk_smp`` and ``scan_clk`` pins. Two
  ``sg13g2_buf_16`` carry its output along the band's centre line to the root, the first beside
  the mux and the second about 590 um further east; the second drives the three dividing gates.
- The dividing gates stand at the band centre with the counter in the row below. The
  floorplan fixes the 55 unit and bank gates in a gate block of rows of eight north of them,
  centred on the band centre, each with room east of it for its driver, so that every tree starts
  within about 100 um of the root and no gate hangs below another. ``sg13g2_slgcp_1`` drives
  little, so each gate drives one ``sg13g2_buf_16`` beside it, which drives its tree.
- The tree builder balances all trees from ``clk_smp`` with fanout 8 at most, clusters of 7 at
  the leaves, each driven by an ``sg13g2_buf_4``, and buffers at most 400 um apart. Clock nets
  route on Metal4 and Metal5, whose resistance is a quarter of Metal2's, and the tree is
  estimated with their values.
- The builder puts a tree of its own on the trunk's last net, ahead of the three dividing gates,
  which stand side by side: buffer levels, delay buffers that balance the short clk_smp and
  clk_cfg trees against clk_core's, and dummy loads. It is removed, and the last trunk buffer
  drives the three gates itself.
- The builder builds the tree below each gate on its own and does not balance the gated trees
  against each other. Delay cells between a gate and its driver then bring each unit and bank
  gate's tree to 0.05 ns short of the mean arrival of the largest (the deconvolver's) at slow, and
  the clk_cfg domain as a whole to 0.15 ns short of it, each in two rounds; the clk_smp tree then
  follows the clk_core mean in the same way.
- Where the builder leaves a net of more than 8 loads (the root of the report's clk_core tree),
  its loads are split into groups of at most 8, each behind an ``sg13g2_buf_16``.
- A register more than 400 um from its leaf buffer and within 100 um of the gate driver at the
  root of its tree (the two phase-counter flops, which stand beside the dividing gates, where the
  builder's clusters had hung them on a clk_smp leaf 860 um west) gets a leaf of its own: an
  ``sg13g2_buf_4`` beside it, fed from that driver's net through delay cells that bring it to its
  clock's mean arrival at slow, so that its clock slew stays under the 150 ps limit.
- The forwarded clocks leave from leaves of the free trees only, never from a leaf behind a bank
  gate.
- The ten SRAM clock pins stay off the tree while it is built, and then hang on the free
  clk_core tree, never on a bank gate's (the wrappers' input and read-data registers hang on bank
  gates, which may be closed in the cycle of an access). Each gets a buffer of its own
  (``sg13g2_buf_4``) beside the macro, fed from the nearest free-tree net that arrives early enough,
  and delay cells ahead of the buffer bring the pin to 0.12 ns before the mean arrival of its
  wrapper's registers on the tree stage's estimates, which routing turns into 0.1 to 0.25 ns.

.. list-table:: Clock-tree targets, slow corner
   :header-rows: 1

   * - figure
     - design
     - limit
   * - insertion from the clk_smp pin to clk_smp sinks
     - 2.0 to 2.6 ns
     - 2.7 ns
   * - insertion to divided-clock sinks and macro clock pins
     - 2.0 to 2.6 ns
     - 3.0 ns
   * - skew within a domain, counter registers and macro pins included
     - 0.4 ns
     - 0.6 ns
   * - arrival difference at launch and capture of a cross-domain path
     - 0.3 ns
     - 0.6 ns

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active-low inputs. Each goes only to a
two-stage synchroniser (``lwr_reset_sync``) in its own clock, which asserts and releases the
internal reset on clock edges. The clocks never stop, and an asynchronous assertion inside an
SRAM's input window could write a wrong word. The synchronised ``rst_cfg_n`` is also retimed by
one clk_core flop and resets the clk_core record state, so the clk_core side aborts to idle
while the register side is in reset. In scan mode both synchronised resets are held inactive.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - reset
     - resets
     - while asserted
     - after release
   * - ``rst_core_n``
     - every clk_core register but the memory address and data flops
     - ``seq_chip_o`` is 0 and samples are ignored. Accesses that need clk_core state (the
       table, ``DROPS``, ``DECONV_DEPTH``, a write that sets ``CTRL.RUN``) are answered with
       ``reg_err_o`` and no effect. The report beat on the port just after the clk_core edge
       at which the reset takes effect stays offered until taken; the record is then closed by
       a beat with ``rpt_last_o`` and ``rpt_abort_o``, unless the offered beat was the last
       one. ``STATUS.BUSY`` stays 1 until the closing beat, or the offered last beat, is taken.
     - Records in flight are gone, and ``DROPS`` and ``DECONV_DEPTH`` read 0. The other
       registers, the kernel and the table are kept. If ``CTRL.RUN`` is 1, a new record
       starts, numbered 0.
   * - ``rst_cfg_n``
     - every clk_cfg register; through its clk_core copy, the same clk_core state as
       ``rst_core_n``
     - ``reg_ack_o`` and ``rpt_valid_o`` are 0. The record on the report port is cut without
       a closing beat. The clk_core side aborts to idle.
     - Registers hold their reset values (``CTRL.RUN`` = 0). The table is kept.

Each reset takes effect at the second edge of its clock after the input falls, and ends at the
second edge after it rises. The minimum length is 4 cycles of its own clock: 40 ns for
``rst_core_n`` and 80 ns for ``rst_cfg_n``. That covers the synchroniser, the clk_core copy of
``rst_cfg_n`` and one cycle of margin. A shorter pulse may be missed.

The 2-bit clock counter and the capture pipeline have no reset. The counter counts from any
power-up state, and the capture pipeline is flushed by two clk_smp cycles. The project's
simulations are two-state (Verilator) from random starts, which model the counter's power-up
state. A four-state simulation cannot resolve a register without a reset, so the short Icarus
check of control outputs after reset sets the counter's start value by force.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - ``func``
     - 0
     - 0
     - clk_smp, clk_core, clk_cfg
   * - ``shift``
     - 1
     - 1
     - scan_clk on every register

Every flop becomes a scan flop (``sg13g2_sdfrbp_1``) in 8 chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, ordered as section Scan chain order describes. In shift mode the root mux selects scan_clk, the
dividing gates' test enable opens them and the unit and bank gates' test enable (``scan_en``)
opens those, so every register is on one tree from scan_clk and no lockup latch is needed. In
shift mode every clock gate of the block is open, whatever its functional enable: the three gates
of the clock root (``u_gate_smp``, ``u_gate_core``, ``u_gate_cfg``, test enable ``scan_mode``),
the unit gates of the correlator, the deconvolver, the report and the register block (control,
``SHIFT`` and one per kernel tap; test enable ``scan_en``) and the 45 bank gates (Clocks; test
enable ``scan_en``), 53 + ``KERNEL_TAPS`` gates in all (58 at 5 taps). Each gated clock therefore pulses once at every scan_clk rising edge, and
``clk_core_o`` and ``clk_cfg_o`` rise with it; clk_smp reaches no register. No chain
ends on a synchroniser's first stage. The flow leaves ``scan_en`` free so that shift paths get
hold repair; the sign-off modes hold it by case analysis. The RTL declares the scan ports and
ties ``scan_out`` low; scan insertion connects them.

Shift mode holds both synchronised resets inactive and every macro's ``MEN`` low, and the
registers, the reset synchronisers among them, keep what the chains left when ``scan_mode``
falls. The block is therefore left in shift mode with ``rst_core_n`` and ``rst_cfg_n`` low, and
both resets count from the fall of ``scan_mode`` as from a fall of their inputs: each takes
effect by the second edge of its clock after it (at once, where a synchroniser's second stage
holds 0), and must be held for its minimum length. Until a reset has taken effect, the outputs
of its domain are not specified and may change away from a clock edge, and each SRAM can make
one access with the address and data that the chains left, so the table in PERM is not
specified after shift mode and must be loaded again. The kernel and control registers take their
reset values.

Scan chain order
~~~~~~~~~~~~~~~~

The chains mix the domains: in shift mode scan_clk clocks every register through one tree, and
chains of one domain each would start with a stitch of about 2,000 um to the clk_cfg registers
at the east pins. The scan flops are found by query, as every instance with a scan data pin
(``SCD``), so that any other scan cell in the database, spare flops among them, joins the
chains in the same way.

The scan ports are all on the west edge: ``scan_in[0]`` to ``scan_in[7]`` at y 1,017 to
1,173 um, north of the band's centre line (about y 795), and ``scan_out[0]`` to
``scan_out[7]`` at y 417 to 573 um, south of it. Each chain therefore leaves its ``scan_in``
pin, runs east and comes back west to its ``scan_out`` pin. A chain kept to one horizontal
strip of the band starts and ends at the strip's height, so the chains in the northmost and
southmost strips would have a port stitch of more than 500 um. Instead the chains are nested
rings, each at its own distance from the band's outline: the top edge, the east edge, the
bottom edge and the walls of the two SRAMs that stand in the band (PERM and CORR), each SRAM
joined to the band edge nearer to it so that no ring passes on both sides of one. The west
edge, where the ports are, is left open. The outermost ring leaves from ``scan_in[7]``, the
innermost from ``scan_in[0]``, so every chain starts beside its ``scan_in`` pin. The ring
that comes back innermost ends at ``scan_out[0]``, the southmost pin, which makes the longest
port stitch: the rings leave outermost first from north to south and come back outermost
first from south to north, while both pin groups are numbered from south to north.

``flow/scan_order.py`` computes the order from the placement on a 10 um raster of the core:
the distance of each flop from the outline gives its ring (equal counts, 3,374 / 8 flops a
ring), and the position along the outline of its nearest outline point gives its place along
the ring, clockwise from the north-west. Along its ring a chain advances in 30 um steps, swept
alternately outwards and inwards. A local search then shortens the stitches: it moves a flop
beside one of its ten nearest flops or ports, on the same chain or another whose length stays
within 5% of the mean (400 to 443 flops), trades two flops, reverses a stretch of one chain, or
moves one of a port's ten nearest flops to the end of the port's chain (or trades it with the
flop there), whenever that lowers the sum over the stitches of span + 0.02 (span - 150 um)^2
for spans over 150 um. A stitch still over 300 um after the search then loses the flop at one
of its ends to the place on any chain where it adds least, or takes a flop of another chain,
whichever leaves the longest stitch shortest, with chain lengths within 8% of the mean: on the
placement of commit 279a0ac, with the spare flip-flops and the two-row floorplan, the search left
a stitch of 661 um from the first flop of chain 3, a reset synchroniser's second stage beside the
west pins, to the start of its ring, and this pass took it to 300 um (8 flops moved). Spans in
the search are between flop centres and port pins. Every
choice sorts on positions and names, never on database handles, so the same placement gives
the same order. No chain ends on the first stage of a reset
synchroniser (a flop whose D input is ``rst_core_n`` or ``rst_cfg_n`` through buffers): if one
comes last, the nearest flop before it that is not one takes the last place.

The place stage (``flow/place.tcl`` with ``flow/scan_stitch.tcl``) stitches the chains three
times. ``execute_dft_plan`` makes the chains and connects every scan enable; the chains are then
stitched again in the order above from the global placement, so that repair sees stitches of
their final length. After repair and detailed placement they are stitched once more from the
legal placement: every scan data pin and chain end comes off its net, the buffers that then
drive nothing (those that repair put on the old stitches) are removed and the port buffers
kept, the new stitches are connected, ``repair_design`` runs on them, and detailed placement
and ``check_placement`` run again. In the run below repair had put no buffer on the stitches of
the global placement's order, so none was removed (``FLW-0024``); the same procedure run by a
scratch script on the previous order's placed database removed 7. The rule on reset
synchronisers was not needed in that run (no chain came to end on one); on a copy of its order
input with the last flop of chain 0 marked as a first stage, the flop before it took the last
place.

The first stitch of each chain (from the ``scan_in`` port buffer) and the last (to the
``scan_out`` port buffer) are port paths, timed in functional mode against clk_smp's 5 ns period.
The ECO stage's first round takes the hold cells of the earlier stages off them, and each round
gives a chain end under its hold margin the smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` that meets it (``flow/eco.tcl``, CHAIN
ENDS; design review R21). In the fourth release build of 1.2 the first stitches then had 0.89 ns
and more of setup slack at slow in functional mode, against 0.800 ns on the worst functional path.

A stitch is measured from the previous scan flop's output pin, or the ``scan_in`` pin, to the
scan data pin, or from the last flop to the ``scan_out`` pin, through any buffers, delay cells
and inverters on it: the span is the x plus y distance between the two ends, and the routed
length of those of the stitch's nets that carry it alone is reported beside it where they
have wires (a flop output that also drives functional loads is left out). The place stage
writes the spans as a log line (``FLW-0023`` from the global placement, ``FLW-0025`` after the
second stitching), and ``make functional-paths FUNCTIONAL_DB=...`` (``flow/functional_paths.tcl``)
reports them on any database and fails when a stitch spans more than 400 um. It was seen to
fail (``FLW-0092``) on a copy of a placed database of this flow in which a scratch script had
traded the scan data pins of the westmost and the eastmost scan flop: two stitches over
400 um, the longest 2,771 um (the placed database of the run below; the same check passes on
the database itself).

The figures below are of one build of the commit that adds this text, run as
``make place NUM_CORES=4``, ``make report``, ``make scan-flush
SCAN_NETLIST=build/flow/placed/hinterland_lwr_scan.v``, ``make cts global-route NUM_CORES=4``
and ``make detail-route NUM_CORES=4``, then ``make functional-paths`` on the detailed route's
database ``5_2_route.odb`` (before the finish and ECO stages), written to
``runs/timing_functional_scan_route.txt``. A second run of ``flow/place.tcl`` on the same
global placement, into a scratch folder, gave the same database, order and netlist (equal
MD5). The previous order is that of
the place stage of commit 6a49d8e on the same global placement, measured in the same way. Release
1.1's routed report ``runs/timing_functional_eco_1_1.txt`` measured from the driving pin, which
splits a stitch at each repeater.

.. list-table::
   :header-rows: 1

   * - stitches
     - release 1.1, routed, from the driving pin
     - 6a49d8e order, placed, through buffers
     - this order, placed
     - this order, routed
   * - counted
     - 3,374 (scan data pins)
     - 3,382 (and ``scan_out``)
     - 3,382
     - 3,382
   * - total span
     - 127,503 um
     - 135,367 um
     - 83,613 um
     - 105,451 um
   * - over 200 um
     - 65
     - 88
     - 13
     - 15
   * - over 300 um
     - not reported
     - 58
     - 1
     - 1
   * - over 400 um
     - 28
     - 43
     - 0
     - 0
   * - longest
     - 1,061 um
     - 2,679 um (``u_regs/reg_rdata_o[21]`` to ``scan_out[7]``)
     - 363 um (``u_capture/sample_pin[2]`` to ``scan_out[0]``)
     - 363 um (the same)

The routed total is larger than the placed one: between the tree database (83,583 um) and the
routed one every stitch keeps its source, 1,485 spans grew by up to 31 um and 192 shrank, and
the flop of the largest growth (``u_deconvolver/divide_remainder[0][37]``) stands in the same
place mirrored (MY to R0), which moves its Q and SCD pins to the other side of the cell.
The chains hold 443, 418, 418, 413, 411, 424, 404 and 443 flops (``scan_in[0]`` to
``scan_in[7]``), and ``make scan-flush`` shifts a 507-bit pattern through all eight (SCAN
PASS).

Timing of the same build at the slow corner, worst setup path of any kind against the worst
stitch (an ``SCD`` or ``scan_out`` endpoint, or a ``scan_in`` start). Placement:
``runs/timing_place_func.txt`` and ``runs/timing_place_shift.txt`` (``make report``, ideal
clocks). Tree stage and global route: a scratch script outside the repository read the
``4_cts.odb`` and ``5_1_grt.odb`` of the same build with each mode's SDC, propagated clocks
and one corner, with placement estimates on the tree database and global-route estimates
(``read_guides``) on the global-route one.

.. list-table::
   :header-rows: 1

   * - stage, mode
     - worst setup path (ns)
     - worst stitch (ns)
   * - placement, func
     - +0.738, ``u_deconvolver`` divider
     - +1.373, ``u_mem_acc1/rd_data_o[1]`` to ``scan_out[6]``
   * - placement, shift
     - +14.409, ``rpt_ready_i`` to ``u_report/records_o[15]``
     - +17.823, the same ``scan_out[6]`` stitch
   * - tree, func
     - +0.553, ``u_resets/u_sync_core/stage2_n`` to the ``u_report`` clock gate
     - +0.920, ``u_mem_acc1/rd_data_o[1]`` to ``scan_out[6]``
   * - tree, shift
     - +4.540, ``rst_cfg_n`` to ``u_resets/u_sync_cfg/stage1_n``
     - +17.548, ``scan_in[4]`` to ``u_mem_acc0/rd_data_o[1]``
   * - global route, func
     - +0.009, ``u_deconvolver`` divider
     - +0.544, ``scan_in[2]`` to ``u_mem_acc0/wr_data_q[0]``
   * - global route, shift
     - +4.514, ``rst_cfg_n`` to ``u_resets/u_sync_cfg/stage1_n``
     - +16.836, ``scan_in[2]`` to ``u_mem_acc0/wr_data_q[0]``

In release 1.1 the worst setup path at slow in functional mode was a stitch (+0.225 ns, 834 um
from the ``scan_in[6]`` port buffer); here no stitch is the worst path at any of the three
stages.

Hold is not met at the tree stage in either order. The stage's hold repair (``flow/cts.tcl``,
flow SDC, both corners) inserted 583 buffers and left ``clk_core`` at -0.574 ns at the fast
corner (``cts_timing.txt``); in functional mode with placement estimates, 59 of the 130 hold
violations at fast end on scan data pins, the worst stitch at -0.213 ns and the worst path of
all, -0.253 ns, functional. ``flow/cts.tcl`` run on the previous order's placed database
(same global placement, scratch folder) inserted 12 buffers and left ``clk_core`` at
-0.499 ns at fast, with setup at slow of -0.024 ns on ``clk_core`` and +0.090 ns on
``clk_smp`` (this order: +0.011 and +1.037 ns).

Floorplan
---------

The outline is 1.5:1, landscape, with the acquisition ports on the west edge and the host ports
on the east edge. Until RTL freeze the die is 2,460 x 1,640 um with a 10 um core margin. At
freeze the outline is set so that (synthesised standard-cell area + macro area) / core area is
56%.

The macros stand in two rows, flush with the north and south core edges, with their pins facing
the logic band between the rows (north row R0, south row MX), in data-flow order from west to
east: north ACC0, XFA, PERM, EST0; south ACC1, XFB, CORR, EST1. Each row holds one accumulator
bank, one transform memory and two 1024 x 32 SRAMs, 2,303.25 um of macro; the macro widths allow
no other split of the eight into two rows. XFA and XFB, which the correlator reads and writes
64 bits wide, stand one above the other so that the correlator lies between them; PERM and
CORR stand at the correlator-deconvolver boundary. The channels between macros in a row are as
wide as the two macros' halos, carry no grid of their own and are blocked for placement. No
macro stands in the band.

The logic band, 798 um tall, holds from west to east: capture and sequence at the west pins, the
accumulator between ACC0 and ACC1, the correlator between XFA and XFB, the deconvolver between
PERM/EST0 and CORR/EST1, and the report and registers at the east pins. Every SRAM's output
registers sit at its pin edge. The clock trunk runs along the band's centre line and never
through a macro channel. Each reset input's port buffer and its synchroniser's two stages stand
in a row beside the input's pin, from the core edge inwards (Resets), so that the path from the
pin to the first stage is a few micrometres of wire.

Release 1.1 stood PERM and CORR in the band, staggered, because the core was narrower than four
macros and channels of about 25 um need (2,380 um). The two left one 64 um strip for every route
across the band, and global placement gave up at a weighted congestion of 1.166 (congestion
record). The channels need no more than the halos: the TopMetal1 straps cross the whole block and
each SRAM's own grid reaches its pins (Power grid). The floorplan stops if a channel would be
narrower than one halo, 10 um.

Every SRAM input pin has an antenna diode (``sg13g2_antennanp``) of its own beside it, in the
first rows outside the halo, and so has every gate that an SRAM output drives. The SRAM abstracts
give the flow's antenna check the pins' areas, but in the GDS the macros' own wire and gates are
on the net as well, and a driver joined only on a higher metal protects nothing below it: release
1.2.1's GDS had four net pieces at SRAM inputs over the kit's ratio on Metal2 (design review
R28). The global-route stage places the diodes after its repair, each ECO round brings them up to
date with its own changes, and both stop unless each such pin has its diode within 40 um
(``flow/macro_diodes.tcl``); ``make antenna-gds`` judges the GDS with the macros' metal and
gates.

At RTL freeze (RTL of commit f04b2e3) the synthesised standard cells, 33,050 without ABC's
buffers and the tie cells (38,831 with them), take 458,717 um2 at the slow corner, and the
eight SRAMs 1,616,958 um2 (``make utilization``). The 56% outline is a die of 2,383.20 x
1,591.38 um (3,792,577 um2) around a core of 2,363.04 x 1,568.70 um, 4,923 sites by 415 rows,
with margins of 10.08 and 11.34 um on the site and row grids. Utilization is 56.0% at synthesis,
56.8% after the floorplan and 58.9% after placement with the scan flops and repair (RTL freeze).

The floorplan of commit 25b8c99 puts the lower-left corners at x = 10.08 um (ACC0, ACC1),
715.20 um (XFA, XFB), 1,519.68 um (PERM, CORR) and 1,956.48 um (EST0, EST1), with channels of
19.63, 20.16 and 20.00 um in the north row and 19.63, 20.00 and 20.16 um in the south row; the
band runs from y = 396.71 to 1,194.67 um. On it, with the global and detailed route of commit
7fb4ccf (build of this machine, congestion record, section "Release 1.2: the macros in two
rows"), global placement reached its congestion target at the first routability iteration
(weighted congestion 1.0048, final 1.0004, against 1.1362 and giving up for commit 6a49d8e) and
the global route ended without overflow. Release 1.2's target, a final weighted congestion below
1.0, is missed by 0.0004; what was tried is in the congestion record.

The sign-off limits hold this outline as two goals that every whole sign-off run measures: the die
area at most 3,792,577 um2 and the width-to-height ratio between 1.49 and 1.51 (2,383.20 /
1,591.38 = 1.498). The flow takes the outline from ``DIE_WIDTH`` and ``DIE_HEIGHT`` in the
Makefile; ``make utilization`` derives it again from the synthesised netlist.

Spare cells
-----------

Clusters of spare cells stand over the logic band so that a later change can be made in the metal
layers alone. The density is set by a change of release 1.1's size and mix (15 ``mux2_1``, 10
``nand2_1``, 10 ``o21ai_1``, 1 ``nor3_1``): from any point of the band's rows, the spares within
400 um (Manhattan, to the far corner of each cluster) hold the whole change. Each cluster holds
half of that mix, 2 ``nor2_1``, 1 ``a21oi_1``, 2 ``inv_1``, 1 ``inv_4``, one scan flop
``sg13g2_sdfrbp_1``, 8 ``tielo`` and 1 ``tiehi``: 35 cells, 415.5 um2. The clusters stand on a
grid of 4 rows by 11 columns, clear of the macros and their keep-outs and of the clock root, and
are fixed before global placement. The derivation is in the spare cells note
(``doc/spares.rst``).

Every spare input is tied by a tie cell of its own cluster, at most 8 inputs to a tie cell;
every spare output is unconnected but the flop's ``Q``. The flop's reset is tied inactive and its
data input low. Its clock pin is on the root net of its local domain before the tree is built:
clk_core, or clk_cfg for the column at the east port registers. It is a scan flop on the chains
like every other register.

.. include:: spare_positions.rst

Power grid
----------

Metal1 rails feed the rows. Metal5 horizontal straps run over the band and across the macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The power-grid stage finds the SRAMs by
query and stops unless every Metal4 shape of every supply pin of every SRAM carries a
Metal4-Metal5 via of its net and no VDD shape touches a VSS shape (``flow/sram_power.py``). TopMetal1 vertical straps are the
block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip grid. Signals and
clocks route on Metal2 to Metal5. The chip feeds the block where its TopMetal2 grid, at the pitch
given in the integration notes, crosses the TopMetal1 straps, and the static drop on each rail
is at most 3%.

Timing plan
-----------

.. list-table::
   :header-rows: 1

   * - path
     - plan
   * - SRAM read, 7.41 ns at slow
     - DOUT straight into a register at the pin edge, macro clock early by 0.1 to 0.3 ns
   * - SRAM input hold, 0.85 to 1.05 ns at slow
     - macro clock early, delay cells on data, address and control, constant bit mask
   * - gathers, PERM read then ACC or XF read
     - index registered at PERM's output and again at the target macro's pins
   * - clk_smp to clk_core, 5 ns
     - register to register, trees balanced, no return path
   * - deconvolver arithmetic
     - multipliers in two stages, adder trees registered, divider pipelined
   * - ports
     - ADC and chip registers at the west pins, register and report ports registered at the
       east pins, ready through a skid buffer

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Derates are 5% early and
late on cells and nets. Before routing, at global placement and the slow corner, with scan flops,
clock gates, derates and uncertainty in, the worst setup slack must be within 5% of each period.
