Release 1.2 run record
======================

This record gives release 1.2 against the targets of its design note (``doc/release_1_2.rst``,
Targets) and against release 1.1, from the release run, and what failed on the way there.

The release run
---------------

RELEASE_RUN

Figures against the targets
---------------------------

FIGURES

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
