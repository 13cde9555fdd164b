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
cycles for the 2,048 that the report needs.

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
While the ranger is stopped or in reset, ``seq_chip_o`` is 0.

The first sequence period after record start is sent but not accumulated, so every accumulated
period sees a periodic sequence, also for a return from beyond one period. Records then follow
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
elsewhere. A record's correlation flag is set when any value saturated at 65535.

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
``x'`` of any iteration saturated at 65535.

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
sees ``REN`` and ``WEN`` high in the same cycle. The address and data flops have no reset; the ``MEN``, ``WEN``
and ``REN`` flops do. At the slow corner the macro's clock to ``DOUT`` is 7.25 to 7.41 ns, so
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

Below the root, unit clock gates stop the clocks of idle logic: the correlator, the deconvolver
and the report's clk_core side on clk_core, the kernel and control registers on clk_cfg. Their
test enable is ``scan_en``. All eight macros, ten clock pins, hang on the ungated clk_core tree,
0.1 to 0.3 ns ahead of their interface registers.

All functional paths between clk_smp, clk_core and clk_cfg are timed as synchronous single-cycle
paths, register to register. There is no data path from clk_core to clk_smp. A path from
clk_core to clk_cfg is timed over one clk_core period, because every clk_cfg edge is also a
clk_core edge.

The tree stage (``flow/cts.tcl``) builds this structure as follows.

- The scan clock mux stands at the west edge beside the ``clk_smp`` and ``scan_clk`` pins. Three
  ``sg13g2_buf_16`` carry its output along the band's centre line to the root, the first beside
  the mux and the others at even steps of about 394 um.
- The dividing gates stand at the band centre with the counter in the row below; the unit gates
  stand in the row above them, so that every tree starts at the centre and no unit gate waits
  for a branch of another tree. ``sg13g2_slgcp_1`` drives little, so each gate drives one
  ``sg13g2_buf_16`` beside it, which drives its tree.
- The tree builder balances all trees from ``clk_smp`` with fanout 8 at most, clusters of 7 at
  the leaves and buffers at most 400 um apart. Clock nets route on Metal4 and Metal5, whose
  resistance is a quarter of Metal2's, and the tree is estimated with their values.
- The builder delays the short clk_smp branch to the latest divided sink. Its delay buffers
  ahead of the clk_smp gate are then taken off until the clk_smp registers' mean arrival is
  0.3 ns before the clk_core registers' mean, since clk_smp sinks have the tighter limit.
- Where the builder leaves a net of more than 8 loads (the root of the report's clk_core tree),
  its loads are split into groups of at most 8, each behind an ``sg13g2_buf_16``.
- The ten SRAM clock pins stay off the tree while it is built. Each then gets a buffer of its own
  (``sg13g2_buf_4``) beside the macro, fed from the branch that clocks most of its wrapper's
  registers, from the net that brings the pin nearest to 0.2 ns before their mean arrival.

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
       ``reg_err_o`` and no effect. A report beat already offered stays offered until taken;
       the record is then closed by a beat with ``rpt_last_o`` and ``rpt_abort_o``, unless the
       offered beat was the last one.
     - Records in flight are gone. Registers, kernel and table are kept. If ``CTRL.RUN``
       is 1, a new record starts, numbered 0.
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
``scan_out[7:0]``, ordered by placement. In shift mode the root mux selects scan_clk, the
dividing gates' test enable opens them and the unit gates' test enable (``scan_en``) opens
those, so every register is on one tree from scan_clk and no lockup latch is needed. In shift
mode every clock gate of the block is open, whatever its functional enable: the three gates of
the clock root (``u_gate_smp``, ``u_gate_core``, ``u_gate_cfg``, test enable ``scan_mode``) and
the unit gates of the correlator, the deconvolver, the report and the register block (control,
``SHIFT`` and one per kernel tap; test enable ``scan_en``), 8 + ``KERNEL_TAPS`` gates in all
(13 at 5 taps). Each gated clock therefore pulses once at every scan_clk rising edge, and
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
through a macro channel.

Release 1.1 stood PERM and CORR in the band, staggered, because the core was narrower than four
macros and channels of about 25 um need (2,380 um). The two left one 64 um strip for every route
across the band, and global placement gave up at a weighted congestion of 1.166 (congestion
record). The channels need no more than the halos: the TopMetal1 straps cross the whole block and
each SRAM's own grid reaches its pins (Power grid). The floorplan stops if a channel would be
narrower than one halo, 10 um.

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
