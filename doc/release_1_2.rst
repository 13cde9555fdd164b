Release 1.2 design note
=======================

Release 1.2 is the next implementation of the block for the same chip slot: release 1.1's
function in the RTL, laid out again, with the weaknesses that release 1.1's README listed (now in
the release history, ``doc/releases.rst``, Release 1.1, Closed and open) fixed at their cause,
less power and no more area. The chip top takes it in place of 1.1 without a change:
the outline, every pin's layer and position, the register map, the report format and every cycle
count stay as they are. This note was written before the first full run of 1.2; its targets are
carried as goals in the sign-off configuration and are not moved after the run. The results are
in the release record (``runs/release_1_2.rst``).

Starting point
--------------

Release 1.1 (commit 525b0dd) is release 1.0.1's routed database with 71 cells changed by a
functional ECO. Release 1.2 starts from the RTL in which that change is folded (release 1.1's
patches applied to the sources, the cases made again by the model), so the bench and the cases
are release 1.1's, byte for byte.

Release 1.1's figures, release run of 525b0dd: setup at slow, typical and fast +0.225, +1.019 and
+1.434 ns in functional mode and 4.497, 4.690 and 4.806 ns in shift mode; hold +0.161, +0.099 and
+0.068 ns, and 0.305, 0.166 and 0.081 ns; cell area 639,110 um2; power 31.39 mW over the whole
workload run at typical.

Power by cause
--------------

The measurements are in the Release 1.2 power plan, section Power by cause, on release 1.1's
database (sign-off's power check, run on commit 525b0dd's release build with and without a
window). Over the whole workload run release 1.1 draws 31.392 mW; the run is mostly start-up and
drain, so the target is set over a window of sustained records: from record 1's first chip at
``seq_chip_o`` (338,407.5 ns) to the last beat of record 2 at the report port (934,537.5 ns),
59,613 clk_core cycles, found on the RTL by ``tests/power/window.py``. There release 1.1 draws
44.226 mW.

.. list-table:: Release 1.1 by group, mW, typical corner (sign-off's power check, 525b0dd)
   :header-rows: 1

   * - group
     - whole run
     - window
   * - clock network
     - 11.382
     - 13.679
   * - registers
     - 10.523
     - 13.667
   * - logic
     - 3.268
     - 4.964
   * - SRAMs
     - 6.219
     - 11.916
   * - total
     - 31.392
     - 44.226

In the window the correlator's clock gate is open 62.2% of the clk_core cycles and the
deconvolver's 62.7% (45.1% and 40.0% over the whole run). The estimate of 77% from the units'
pass lengths holds for a record period in steady state (a deconvolver pass takes about 76% of
16,368 cycles, a correlator pass at most 86%); the window reaches 62% because the bench stops
the sequence at about 747,600 ns and the window's last third is drain.

Three causes stand out:

- **The clock network's buffers.** The tree builder chose ``sg13g2_buf_16`` for almost every
  clock buffer: 831 of them draw 13.3 of the clock network's 13.7 mW in the window. 486 are
  leaf buffers that drive 6 to 7 clock pins, 36 fF on average.
- **Registers that load rarely but see every edge.** 1,136 flip-flops in 46 banks hold their
  value through an enable multiplexer; the memory wrappers' 420 address and data registers load
  in every cycle whether or not the SRAM is accessed, and their 320 read-data registers see every
  edge; each idle flip-flop draws about 4.3 uW at 100 MHz in sign-off's figures (2.1 uW by the
  Liberty's clock pin alone; the difference is not explained).
- **The SRAM pins.** Address and data pins toggle in cycles without an access, because the input
  registers follow the units' buses.

Changes and budget
------------------

Each change is priced over the window at typical from release 1.1's instance power (power plan,
What each change would save). The costs in cells and area are estimates.

.. list-table:: Budget of the saving, window, typical
   :header-rows: 1
   :widths: 30 10 30 30

   * - change
     - saves, mW
     - costs
     - clock advance and hold
   * - Leaf clock buffers ``sg13g2_buf_4`` in place of ``sg13g2_buf_16`` (``-sink_clustering_buffer``
       in the tree stage)
     - 4.668
     - none; about 15,000 um2 less cell area
     - tree-stage trial: slow insertion and skew unchanged (2.617 and 0.441 ns against 2.624 and
       0.449); SRAM clock advance still 0.1 to 0.3 ns
   * - A clock gate per register bank of 8 or more flip-flops, in place of its enable multiplexers
     - 1.522
     - 45 gates (``sg13g2_slgcp_1``) with an ``sg13g2_buf_16`` driver each, about 3,400 um2; the
       multiplexers go, about 1,100 cells
     - each gate's tree starts at the band centre like the unit gates' (Gate level below); hold
       margin as any tree branch
   * - Memory wrappers' address and data registers loaded only with a request, behind a gate
     - 1.015, and up to 0.702 at the macros' pins
     - one gate a port
     - the macro clock pins stay on the free clock; their advance is unchanged
   * - Memory wrappers' read-data registers behind a gate on ``read_q``
     - 0.968
     - 8 gates
     - as above
   * - Spare flip-flops on clock leaves (Spare cells below)
     - -0.19
     - 44 flip-flops and their leaves
     - balanced in the tree like any register
   * - Stopped SRAM clocks, SRAM enables
     - 0 (at most 0.044)
     - not made
     - the SRAM Liberty draws no clock power with MEN, WEN and REN low, which the wrappers
       already hold between accesses
   * - Operand isolation
     - at most 4.120 (bound), not counted
     - not made
     - the deconvolver's logic is quiet while its gate is closed; the part in running cycles
       without a load was not measured

The named changes add up to 8.2 to 8.9 mW, 18 to 20% of the window's 44.2 mW. If an idle
flip-flop saves the Liberty's 2.1 uW rather than sign-off's 4.3 uW, the three register rows
halve, to 6.4 mW (14%). The target below allows for that.

Gate level
----------

One gate level under the unit gates adds about 0.4 to 0.5 ns of insertion at slow (a
``sg13g2_slgcp_1`` driving a buffer), against 0.12 ns left to clk_core's planned 3.0 ns in 1.1,
0.14 ns of skew margin and 0.22 ns of cross-domain margin. Release 1.2 adds no gate level:

- **Root gates.** Every bank gate is an instance of ``lwr_clk_gate`` whose clock is its domain's
  root clock, the net that the unit gates take (clk_core or clk_cfg from ``u_clocks``), never the
  output of a unit gate. A bank inside a gated unit takes the unit gate's enable AND its own load
  condition, so the bank no longer hangs on the unit gate.
- **Gate block.** The floorplan fixes every gate outside ``u_clocks`` in rows of eight north of
  the dividing gates, centred on the band centre, each with room for the ``sg13g2_buf_16`` that
  the tree stage gives it as driver; so every gated tree starts within about 100 um of the root,
  as the unit gates' trees did (specification, Clocks).
- **Enables.** A root gate's enable must reach the band centre before the gate's clock, which
  arrives at about 0.6 ns at slow, while the enable's registers are clocked at about 2.6 ns: the
  path has about 7 ns. Enables are registered a cycle ahead where the load condition is known then,
  and otherwise one or two logic levels from registers of the same clock; the tree stage's trial
  gives their gating-check slack.
- **Trial before the first full run.** The tree stage of a trial with the gates in shows insertion,
  skew and cross-domain arrival at three corners (``make clock-report CLOCK_STAGE=cts``); the
  specification's clock plan restates its insertion figures from it.

Gates and reset
---------------

A bank's gate opens on every condition that changes the bank, synchronous clears included, and
while its domain's reset or the record reset acts, so that no register keeps random state after a
reset (design review R16 found that failure with the deconvolver's gate closed from a random
start). Every gate's test enable is ``scan_en``, so all gates are open in shift mode.
``make reset-random`` runs 40 seeds on the 1.2 RTL.

RTL changes
-----------

The power report above is their reason. They change no function, port, register map or cycle
count: the locked bench decides, with its figures ``bench_record_cycles`` 16,368 and
``bench_deconv_depth_cycles`` 28. A new test checks that each new gate closes in the workload run
when its bank is idle, and is seen to fail with a gate forced open.

Outline and pins
----------------

Release 1.1's outline (2,383.20 x 1,591.38 um) and every pin's layer and position stay, so that
the chip top is not touched. ``make lef-pins`` compares 1.2's abstract with release 1.1's
(``views/1.1/hinterland_lwr.lef``): size, and each pin's direction, use, layers and shapes. It
failed on a copy of 1.1's abstract with ``scan_in[0]`` moved by 2 um.

Implementation fixes
--------------------

Each is fixed at its cause and measured in the release record.

- **Scan order (design review R21).** Release 1.1 stitched the chains after global placement in
  ``execute_dft_plan``'s order; repair and detailed placement then moved cells, and the worst
  setup path at slow was a stitch of 834 um from the ``scan_in[6]`` port buffer (28 stitches over
  400 um, the longest 1,061 um). Release 1.2 stitches again after detailed placement and repair,
  domains still mixed, each chain a path out from its west ``scan_in`` and back to its
  ``scan_out``, about 422 flip-flops each. Spans count from the previous scan flip-flop or port,
  through buffers. Target: no stitch over 400 um, and the worst setup path at slow in either mode
  is not a stitch.
- **Clock wire on the clock layers.** Global routing gives the clock layer range only to
  non-leaf clock nets (the run record on clock layers); leaf nets take Metal4 and Metal5 in
  global and detailed routing in 1.2. Target: at least 95% of the routed clock wire on Metal4 and
  Metal5 (``flow/clock_layers.py``); pin access was 1.2 of 136 mm in 1.1.
- **Congestion between the inner SRAMs.** Global placement gave up at a weighted congestion of
  1.166 in the 64 um strip between the staggered inner SRAMs ``u_mem_perm`` and ``u_mem_corr``.
  The macros are placed so that the channel carries the data flow (capture and accumulators on
  the west, the correlator's memories, the deconvolver, the report on the east), with the outline
  unchanged. Target: global placement ends below a weighted congestion of 1.0 without giving up,
  and global route has no overflow.
- **Clock tree.** With the new gates in, every domain's skew and every cross-domain arrival
  difference stays within 0.6 ns at every corner (the project's clock report).
- **Spare cells (design review R22).** Clusters over the logic band with flip-flops, NAND, NOR,
  inverters, multiplexers, AOI/OAI and tie cells, inputs tied, sized so that a change of release
  1.1's size (36 cells: 15 mux2, 10 nand2, 10 o21ai, 1 nor3) finds its cells within a stated
  distance anywhere in the band (``doc/spares.rst``). Spare flip-flops hang on a clock leaf of
  the local domain and on the scan chains, so that using one later adds no clock sink and no
  untested flip-flop.

Targets
-------

Set before the first full run; sign-off's configuration carries the measurable ones as goals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - release 1.1
   * - power over the window, typical (``power_mw`` with the ``[power]`` window)
     - at most 38.5 mW (87% of 1.1's)
     - 44.226 mW
   * - power over the whole workload run, typical
     - reported beside it
     - 31.392 mW
   * - cell area, spare cells and clock gates included (``cell_area_um2``)
     - at most 639,110 um2
     - 639,110 um2
   * - setup slack, functional mode, slow / typical / fast
     - at least +0.225 / +1.019 / +1.434 ns
     - same
   * - setup slack, shift mode, slow / typical / fast
     - at least 4.497 / 4.690 / 4.806 ns
     - same
   * - hold slack, functional mode, slow / typical / fast
     - at least +0.161 / +0.099 / +0.068 ns
     - same
   * - hold slack, shift mode, slow / typical / fast
     - at least 0.305 / 0.166 / 0.081 ns
     - same
   * - longest scan stitch, through buffers
     - at most 400 um
     - 1,061 um
   * - routed clock wire on Metal4 and Metal5
     - at least 95%
     - 46%
   * - weighted congestion at the end of global placement
     - below 1.0, without giving up
     - 1.166, gave up
   * - global route overflow
     - none
     - none
   * - skew per domain and cross-domain arrival difference, every corner
     - at most 0.6 ns
     - within it
   * - spare cells
     - a 36-cell change of 1.1's mix within the stated distance anywhere in the band
     - none

The 38.5 mW target is the window's 44.226 mW less the pessimistic budget (6.4 mW), plus the spare
flip-flops' 0.19 mW and 0.5 mW for the leaves of the new gates' trees, which the budget did not
price: 87% of release 1.1's, where 90% is the ceiling.

Results
-------

The release record (``runs/release_1_2.rst``) gives the release builds against each target above.
The targets were not moved after the runs. The first release build (8e580a4) missed six of them.
The third (fb83761, make signoff at c64cb2b) met every one but the congestion at the end of global
placement and the aim that the worst setup path at slow be no stitch, and missed a sign-off limit
(the clock slew at two phase-counter flops). The fourth (a58501c, ``make signoff`` and ``make
release`` at a680959, both ``SIGNOFF PASS``) meets every target but the congestion at the end of
global placement, 1.0007, which stands in ``signoff/pending`` after three attempts with its figure
and reason: 35.456 mW over the window (at most 38.5), 612,498 um2 of cells (at most 639,110), every
setup and hold slack no worse than 1.1's, the worst setup path at slow a functional one in both
modes.
