Release 1.2 run record
======================

This record gives release 1.2 against the targets of its design note (``doc/release_1_2.rst``,
Targets) and against release 1.1, from the release run, and what failed on the way there.

The release run
---------------

The release build is a fresh clone of commit 8e580a4 in ``/work/release12`` with an empty build
folder, on 8 threads (log ``times.txt`` of the run, not committed):

.. code-block:: text

   clone 8e580a4 at 06:13:35, empty build folder
   make views-build exit 0, 45 min, ended 06:59:17
   fast-forward to f44ebbe at 06:59:58
   make signoff exit 2, 37 min, ended 07:37:20
   fast-forward to 2627f50 for the pending list

``make views-build`` wrote the views; f44ebbe commits its Liberty models (the LEF is unchanged)
and was pulled into the clone before ``make signoff``, so that sign-off's ``rebuilt`` compares
the committed views with the ones this build wrote: it shows that the committed files are this
build's, and, unlike release 1.1's run, is no second build's check. f44ebbe changes no stage input,
and no stage ran again after the pull. The stage digests are ``runs/stage_digests_release_1_2.txt``.

``make signoff`` (``signoff run signoff/hinterland_lwr.toml -j 8 --record``, then the own
checks):

.. code-block:: text

   SIGNOFF FAIL hinterland_lwr (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record
   SIGNOFF PARTIAL hinterland_lwr_whole_run (not signed off): 1 passed; ...
   signoff: failed: sign-off clock-report

The goals that failed (sign-off's lines):

.. code-block:: text

   fail cell_area_um2: 6.4e+05 (at most 6.3911e+05)
   fail setup_slack_shift_slow_1p08V_125C_ns: 4.4616 (at least 4.497)
   fail setup_slack_shift_typ_1p20V_25C_ns: 4.6716 (at least 4.69)
   fail setup_slack_shift_fast_1p32V_m40C_ns: 4.7952 (at least 4.806)
   fail hold_slack_shift_slow_1p08V_125C_ns: 0.25104 (at least 0.305)
   fail hold_slack_shift_typ_1p20V_25C_ns: 0.15308 (at least 0.166)
   fail hold_slack_shift_fast_1p32V_m40C_ns: 0.074437 (at least 0.081)

Every other check passed, among them ``lock``, ``gatesim`` 24 of 24, ``equiv`` 6 of 6, ``rtl`` 7
of 7 (3,288 of 3,364 register next states proved, 76 of 11,948 compare points on 20,000 random
cycles), ``drc`` (862 KLayout rules, no marker), ``lvs`` 12 of 12, ``power``, ``ir``, ``slack``
36 of 36, ``clocks``, ``electrical``, ``mutants`` and ``rebuilt``. Own checks: views read-back
(LEF check and six model checks, 278 slacks each), ``make lef-pins`` (155 pins equal to 1.1's),
``make power-whole-run``, ``make xcheck``, ``make reset-random`` (80 runs), ``make bench-probes``
(12 runs, 58 clock gates, 8 SRAMs), ``make scan-flush`` on the routed netlist, ``make
functional-paths`` (no stitch over 400 um) and the digest table passed; ``make clock-report
CLOCK_STAGE=eco`` failed at slow (below).

The goals and the clock report's misses were then put in ``signoff/pending`` with their reasons
(2627f50), the clone fast-forwarded to that commit, and the whole sign-off run again on the same
build (``signoff run signoff/hinterland_lwr.toml -j 7 --out build/signoff/hinterland_lwr_pending``),
beside ``make release``: ``SIGNOFF OPEN hinterland_lwr (not signed off): 30 passed; open: goals`` (29 minutes, the record check 21 of 21 against the csv that make signoff wrote); ``make release`` gave ``SIGNOFF FAIL hinterland_lwr (not signed off): 30 passed; failed: goals`` (15 minutes), since the release bars allow nothing open.


Figures against the targets
---------------------------

Release 1.1's figures are those of its release run (525b0dd), and its window power is the power
plan's run S on that build.

.. list-table:: Targets of the design note
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - release 1.1
   * - power over the window, typical
     - at most 38.5 mW
     - 36.040 mW (met)
     - 44.226 mW
   * - power over the whole workload run, typical
     - reported
     - 23.853 mW
     - 31.392 mW
   * - cell area, spares and gates included
     - at most 639,110 um2
     - 640,004 um2 (missed)
     - 639,110 um2
   * - setup, func, slow / typ / fast
     - no worse than 1.1
     - +0.472 / +1.143 / +1.502 ns (met)
     - +0.225 / +1.019 / +1.434 ns
   * - hold, func, slow / typ / fast
     - no worse than 1.1
     - +0.208 / +0.149 / +0.074 ns (met)
     - +0.161 / +0.099 / +0.068 ns
   * - setup, shift, slow / typ / fast
     - no worse than 1.1
     - 4.462 / 4.672 / 4.795 ns (missed)
     - 4.497 / 4.690 / 4.806 ns
   * - hold, shift, slow / typ / fast
     - no worse than 1.1
     - 0.251 / 0.153 / 0.074 ns (missed)
     - 0.305 / 0.166 / 0.081 ns
   * - longest scan stitch through buffers
     - at most 400 um
     - 311.2 um routed, 3 over 300 um (met)
     - 1,061 um, 28 over 400 um
   * - routed clock wire on Metal4 and Metal5
     - at least 95%
     - 90.2% (missed)
     - 46%
   * - weighted congestion at the end of global placement
     - below 1.0, without giving up
     - 1.0007, without giving up (missed)
     - 1.166, giving up
   * - global route overflow
     - none
     - none (met)
     - none
   * - skew per domain and cross-domain difference, every corner
     - at most 0.6 ns
     - clk_core skew 0.614 ns at slow (missed); the rest within
     - within
   * - spare cells
     - a 36-cell change within the stated distance
     - 32 clusters, within 379.7 um of any point (met)
     - none

.. list-table:: Power by group, mW, typical corner (sign-off's power check; ``flow/power_by_unit.py``)
   :header-rows: 1

   * - group
     - 1.2 window
     - 1.1 window
     - 1.2 whole run
     - 1.1 whole run
   * - clock network
     - 8.811
     - 13.679
     - 7.005
     - 11.382
   * - registers
     - 10.694
     - 13.667
     - 7.608
     - 10.523
   * - logic
     - 4.714
     - 4.964
     - 3.100
     - 3.268
   * - SRAMs
     - 11.821
     - 11.916
     - 6.140
     - 6.219
   * - total
     - 36.040
     - 44.226
     - 23.853
     - 31.392

The design note budgeted 6.4 to 8.9 mW from named changes; the window fell by 8.19 mW, 4.87 of it
in the clock network (leaf buffers and the stopped bank trees) and 2.97 in the registers (bank
gates and the wrappers' registers).

.. list-table:: Worst setup path of each clock at slow, functional endpoints (``runs/timing_functional_eco.txt``; 1.1: ``runs/timing_functional_eco_1_1.txt`` at 59f0089)
   :header-rows: 1

   * - clock
     - 1.2 worst, all / functional
     - 1.1 worst, all / functional
     - 1.2 functional endpoint and cause
   * - clk_smp
     - 0.867 / 2.032 ns
     - 0.480 / 2.043 ns
     - ``u_capture/sample_pin[9]``: the ADC input's 2 ns external delay, as in 1.1
   * - clk_core
     - 0.472 / 0.815 ns
     - 0.225 / 0.366 ns
     - ``u_deconvolver/backward_low[0][74]``: the deconvolver's datapath; the worst of all is the
       clk_core reset synchroniser's output to ``u_deconvolver/est_record_o[10]``, where 1.1's was
       a stitch
   * - clk_cfg
     - 1.662 / 1.662 ns
     - 1.267 / 1.267 ns
     - ``u_regs/reg_rdata_o[3]``: the register read-data multiplexer, as in 1.1
   * - clk_core_o
     - 4.484 ns
     - 4.551 ns
     - ``seq_chip_o``: the output budget against the forwarded clock
   * - clk_cfg_o
     - 7.316 ns
     - 7.075 ns
     - ``reg_rdata_o[15]``: the output budget against the forwarded clock

.. list-table:: Clock tree after routing, slow corner (``make clock-report CLOCK_STAGE=eco``; ``runs/clock_report_eco.txt``)
   :header-rows: 1

   * - figure
     - release 1.2
     - limit
   * - insertion to clk_smp / clk_core / clk_cfg registers, SRAM pins
     - 2.486 / 3.090 / 2.936 / 2.829 ns
     - 2.7 / 3.0 / 3.0 / 3.0 ns
   * - skew clk_smp / clk_core / clk_cfg
     - 0.063 / 0.614 / 0.160 ns
     - 0.6 ns
   * - cross-domain difference, data pins / scan pins
     - 0.518 / 0.582 ns
     - 0.6 ns
   * - SRAM clock pins ahead of their registers
     - 3 of 10 within; 7 at 0.040 to 0.089 ns
     - 0.1 to 0.3 ns

At typical and fast the report passes (clk_core skew 0.416 and 0.291 ns). Release 1.1's routed
clk_core insertion was 2.876 ns and its skew 0.463 ns.

Layout: cell area 640,004 um2, 30,641 logic cells, 3,374 registers and 3,406 scan flops with the
spares, utilisation 60.9%; wire 2,014,290 um (1.1: 2,113,093), Metal2 606,817, Metal3 789,366,
Metal4 323,164, Metal5 294,943 um; 247,012 vias; routed clock wire 90.2% on Metal4 and Metal5
(``flow/clock_layers.py`` in the detailed-route stage; guides 99.9%); global placement's final
weighted congestion 1.0007 (``GPL-1005``), global route overflow 0; IR drop 0.112% (1.344 mV);
DRC no marker; LVS clean. Scan stitches after detailed placement (``FLW-0025``): 3,414 stitches,
longest 308.0 um; routed, longest 311.2 um from ``u_capture/sample_odd[1]`` to
``u_mem_acc1/wr_data_q[1]``. Cell counts: 36,157 synthesised (``runs/cell_counts.txt``).


What failed on the way
----------------------

Each item was found by a run named here and mended before the release run, unless it says
otherwise.

- **Gated trees out of balance.** The first tree-stage trial with the 45 bank gates (commit
  8bf2cdc, 6 threads) gave clk_core a skew of 0.748 ns and a cross-domain arrival difference of
  0.676 ns at slow, over the 0.6 ns limits: the tree builder builds each gate's tree on its own
  (the small bank trees' registers came out from 1.82 ns, the deconvolver's at 2.47 ns), and
  ``-balance_levels`` changed no arrival. The tree stage now balances them with delay cells
  between each gate and its driver (step GATED TREES of ``flow/cts.tcl``; b84ba61).
- **SRAM clock pins.** The same trial's SRAM pin buffers, fed from the branch of their wrappers'
  registers, which now hang on bank gates, could have stopped the macro clocks in the cycle of an
  access; they take nets of the free clk_core tree now. Picking the net by its estimate alone left
  four pins outside the 0.1 to 0.3 ns advance in trials; the stage now takes the nearest
  free-tree net that is early enough and fills the rest with delay cells (279a0ac).
- **Merge of the floorplan.** The two-row floorplan and the gate block, written apart, met in a
  floorplan script without the row height (the stage stopped); two message numbers were also used
  twice (279a0ac, ff7bfcb).
- **A long stitch.** On the integrated placement the scan order left one stitch of 645.8 um,
  from chain 3's first flop (a reset synchroniser's second stage beside the west pins) to its
  ring; a last pass of ``flow/scan_order.py`` now takes stitches over 300 um (b220b32).
- **CI.** ``make check-plan`` still held the release 1.1 floorplan (PERM and CORR in the band)
  and failed CI's flow check on ad13773; it now holds the two rows (efff0cc).
- **First whole build (b220b32, clean clone, 8 threads).** Its views stage stopped on the
  clock-tree report: the latest clk_core register at 3.009 ns and the latest clk_cfg register at
  3.164 ns at slow, over the plan's 3.0 ns, and the SRAM clock advance 0.076 and 0.083 ns on two
  pins. The gated trees are now set 0.1 ns and the clk_cfg domain 0.25 ns short of the largest
  tree (ea3d46f), and the views stage keeps the report's verdict for make signoff's own check
  instead of stopping make.
- **Forwarded clock on a gated leaf.** Sign-off run by hand on that build's database
  (``signoff run signoff/hinterland_lwr.toml -j 6`` in its clone): ``equiv`` found ``clk_cfg_o``
  different from the synthesised netlist, and the workload did not finish on the final netlist
  (power and IR errors). The tree stage had taken ``clk_cfg_o`` from the leaf of the report's
  output registers, which now hang on the bank gate ``u_report/u_out_gate``. The forwarded
  clocks now come from leaves of the free trees only (8e580a4); a tree-stage trial on that
  build's placement took ``clk_cfg_o`` from ``clknet_5_2__leaf_clk_cfg_regs``. A first release
  run started at ea3d46f was stopped for this.
