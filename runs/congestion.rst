Congestion at global placement in release 1.0
=============================================

The layout of release 1.0 (commit 0ebbe95, built from 688ae83; the release build folder of
``runs/release_1_0.rst``) was read, not built again. Global placement ends with
``[INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could
not reach target.`` and ``[INFO GPL-1005] Routability final weighted congestion: 1.1663``
(``3_1_global_place.log``). This record says where the congestion lies and what limits it.

What was read
-------------

- ``3_1_global_place.log`` (all 503 lines), ``5_1_global_route.log`` (its congestion reports),
  ``flow/global_place.tcl``, ``flow/global_route.tcl``, ``flow/congestion_png.py``.
- ``route.guide`` of the global-route stage, with ``python3 flow/congestion_png.py route.guide
  build/congestion_check.png``, which printed ``332 x 174 cells of 7.2 um, 96 over capacity by
  the guides``; the picture it wrote is byte for byte ``runs/congestion.png``. The figure of 103
  cells over capacity was not found in this build: its guides give 96.
- ``5_1_grt.odb`` (MD5 c2d210ab) with ``flow/congestion_regions.py`` (committed with this
  record; it uses the demand model of ``flow/congestion_png.py`` and places the cells against
  the macros and pins):

  .. code-block:: text

     CONGESTION_DB=5_1_grt.odb openroad -threads 2 -python -exit flow/congestion_regions.py

Not done: global placement's own congestion map is not written by the flow and was not rebuilt,
so the regions below are those of the global-route stage's guides (after the tree and the
repairs), not of the placer's estimate. No placement was run again with other settings.

Where it lies
-------------

The die is 2,383 x 1,591 um. Six SRAM macros form a row at the bottom (top edges at y 397 and
348 um) and a row at the top (bottom edges at y 1,195 and 1,244 um); the logic fills the band
between. Two more macros stand inside the band, staggered: ``u_mem_perm`` at x 606 to 1,023,
y 828 to 1,164 um, and ``u_mem_corr`` at x 1,629 to 2,046, y 427 to 764 um. The pins are on the
west (35) and east (118) edges. The clock trunk runs along the band's centre line at y 785 to
792 um.

Of the 96 cells over capacity (all outside the macros), 85 lie in y 749 to 929 um, between
x 583 and 2,102 um, at least 53 of them between x 1,015 and 1,656 um (rows whose over-capacity
cells all lie there): the gap between the east edge of
``u_mem_perm`` and the west edge of ``u_mem_corr``, at the height between the top of
``u_mem_corr`` (764 um) and the bottom of ``u_mem_perm`` (828 um). Across the band, that 64 um
strip is the only height at which a horizontal route passes both inner macros: below it
``u_mem_corr`` stands in the way, above it ``u_mem_perm``, apart from the channels between the
inner macros and the macro rows, 30 to 79 um high. The other 11 cells are single cells
at x 1,318 to 1,361 um, y 547 to 619 um (5), beside the east edge of ``u_mem_corr`` (4) and at
y 1,073 and 1,116 um (2). Nearest macro of the 96: ``u_mem_corr`` 60 (11 within 50 um),
``u_mem_perm`` 29 (15 within 50 um), ``u_mem_xfb`` 5, ``u_mem_xfa`` 2.

Demand over capacity by layer (the model of ``flow/congestion_png.py``: a guide box takes one
track in every cell it covers; capacity per cell after the adjustments is 5.2 tracks on Metal2,
8.6 on Metal3, 12.8 on Metal4 and 14.6 on Metal5):

.. code-block:: text

     Metal2: 2.78 over-capacity cells, 0.99 everywhere
     Metal3: 1.55 over-capacity cells, 0.50 everywhere
     Metal4: 0.65 over-capacity cells, 0.12 everywhere
     Metal5: 0.62 over-capacity cells, 0.09 everywhere
   clock-net share of the demand in the over-capacity cells: 4.9%
   share of one-cell boxes (via stacks and pin cells) in that demand: 27.9%

The strip is short of Metal2 and Metal3 while Metal4 and Metal5 are about two-thirds used. The model
counts a pin cell's via stack as a track on each layer it passes, so its Metal2 figure is high
everywhere (0.99); the router itself, with the same adjustments, ended the stage with no
overflow on any layer after three extra iterations (``5_1_global_route.log``: ``Metal2 188032
71930 38.25%``, ``Metal3 336180 110367 32.83%``, totals ``0 / 0 / 0``). The clock nets carry
4.9% of the strip's demand.

What limits it
--------------

The routability iterations (``3_1_global_place.log`` lines 138 to 430), weighted congestion and
the area that each added:

.. code-block:: text

   iteration  1: 1.1874, overflow 292.2, 6469 tiles (8.84%), inflated 3,686 um2 (+0.49%)
   iteration  2: 1.1667, overflow 265.6, 6687 tiles (9.14%), inflated 2,700 um2 (+0.35%)
   iteration  3: 1.1646, overflow 264.9, 7165 tiles (9.79%), inflated 2,466 um2 (+0.32%)
   iteration  4: 1.1605, overflow 254.5, 6940 tiles (9.49%), inflated 1,664 um2 (+0.22%)
   iteration  5: 1.1596, overflow 254.1, 6705 tiles (9.17%), inflated 1,570 um2 (+0.20%)
   iteration  6: 1.1583, overflow 254.4, 6936 tiles (9.48%), inflated 1,598 um2 (+0.21%)
   iteration  7: 1.1619, overflow 257.3, 7190 tiles (9.83%), inflated 1,412 um2 (+0.18%)
   iteration  8: 1.1601, overflow 257.7, 7176 tiles (9.81%), inflated 1,169 um2 (+0.15%)
   iteration  9: 1.1593, overflow 257.9, 6930 tiles (9.47%), inflated 1,402 um2 (+0.18%)
   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0056] Minimum observed routing congestion: 1.1583
   [INFO GPL-0057] Target density at minimum routing congestion: 0.6168

The log calls iteration 5 (1.1596) "higher than minimum (1.1605)"; the rule behind that was not
looked into. The timing-driven pass after it
(``GPL-0100`` iteration 2/2: 47 buffers from ``repair_design``, 1,900 timing buffers removed and
1,928 inserted) left the final 1.1663.

- Inflation: each iteration inflates cells in the overflowed tiles by 0.15 to 0.49% of the cell
  area, and the target density stays at 0.6168 (``GPL-0063 New Target Density: 0.6168`` in every
  iteration). Spreading cells does not add tracks to the strip between the inner macros: the
  demand there is routes that cross the band, and the estimate moved only from 1.187 to 1.158.
- Target: the flow sets no target (``flow/global_place.tcl`` passes ``-routability_driven``
  alone), and the log does not print the tool's value; the earlier record "Placement with the
  flow's routing layers and adjustments" gives it as 1.01. The estimate stayed 0.15 above it.
- ``PLACE_DENSITY`` 0.60: the timing-driven mode raised it to 0.6168 (``GPL-0110``) and the final
  pass to 0.6154; the minimum feasible density is 0.4500 (``GPL-1004``). A lower density spreads
  the cells of the band further but leaves the strip's height as the macros set it; it was not
  tried.
- Layer adjustments (``flow/global_place.tcl``): the placer's estimate sees Metal2 at 35% and
  Metal3 at 50% of their tracks and Metal4 and Metal5 at 85%, as the global route does. At
  placement there is no clock tree: the gated deconvolver clock is one net of 1,524 terminals in
  the estimate (``[WARNING GRT-0281] Net u_deconvolver/gclk has a large fanout of 1524
  terminals.``), and the placer's repairs have not run; its weight in the estimate was not
  measured. The global route of the same adjustments after the tree ends with no overflow.
- The macros' channels: the staggered inner macros leave one 64 um strip for the crossing routes,
  and the 85 cells in that strip are the congestion; moving ``u_mem_perm`` or ``u_mem_corr`` so
  that the strip grows is a floorplan change for the next implementation release to weigh
  against the data flow that placed them there; it was not tried.

``flow/congestion_regions.py`` fails with ``CONGESTION REGIONS FAIL`` and exit status 1 on a
missing database (seen: ``CONGESTION REGIONS FAIL: no database '/nonexistent.odb'``) and on a
database without guides (seen on ``4_cts.odb``: ``CONGESTION REGIONS FAIL: no guides in``).

Release 1.2: the macros in two rows
===================================

Cause, from the record above: the staggered inner macros ``u_mem_perm`` and ``u_mem_corr`` left
one 64 um strip through which every route across the band had to pass. The floorplan of commit
25b8c99 (``flow/floorplan.tcl``) takes both out of the band: the eight SRAMs stand in two rows of
four, 2,303.25 um of macro each, with three channels of 19.6 to 20.2 um, north ACC0, XFA, PERM,
EST0 and south ACC1, XFB, CORR, EST1 (specification, Floorplan, gives the data-flow reasons). The
band, 396.71 to 1,194.67 um, holds no macro over the full core width. The pins are where they were:
a script read every bterm of the new floorplan database and compared it with
``views/1.1/hinterland_lwr.lef``, 153 of 153 signal pins the same layer and rectangle (a one-off
check, not kept in the flow). The power-grid stage's check ``flow/sram_power.py`` passed on the new
grid: every Metal4 supply pin shape of the eight SRAMs carries 2 or more Metal4-Metal5 vias of its
net, and no VDD shape touches a VSS shape. It ends with ``SRAM POWER FAIL`` and exit status 1 on
a missing database (``no database '/nonexistent.odb'``), on the scan database, which has no grid
(``no special net VDD``), on a copy of the grid database with PERM moved 8.4 um east after the
grid was built (104 supply pin shapes without a via) and on a copy with a VSS shape laid on a
VDD Metal5 strap (``VDD and VSS touch on Metal5``); all four were seen.

Runs
----

All on this machine from commit 6a49d8e's RTL, ``make global-route report``, each in its own build
variant; every figure below is from the named run's logs and reports.

- ``today``: commit 6a49d8e itself (a ``git archive`` of it built in its own folder, one thread),
  the reference for "today's" figures.
- ``rows-1``: the two-row floorplan with north ACC0, PERM, XFA, EST0 (three threads), and the
  leaf clock-net step of commit 7fb4ccf in an earlier form (no step after the antenna repair).
- ``rows-2``: the floorplan of commit 25b8c99 (north ACC0, XFA, PERM, EST0) with the global and
  detailed route of commit 7fb4ccf (three threads). The scripts were those of the two commits,
  apart from the comment above the macro rows in ``flow/floorplan.tcl``, written after the run.
- ``rows-2`` with ``-routability_target_rc_metric 0.99`` in ``flow/global_place.tcl``, with
  ``PLACE_DENSITY`` 0.55 and 0.50, and with ``grt::set_skip_large_fanout 1000`` (the 1,524-terminal
  gated deconvolver clock left out of the estimate): each stopped after global placement. None of
  these settings is in the flow.

Global placement (``3_1_global_place.log``):

.. code-block:: text

   run                routability iterations (GPL-0047)             end                      final (GPL-1005)
   today              1.1675 1.1466 1.1467 1.1537 1.1462            gives up (GPL-0089)      1.1362
   rows-1             1.0073                                         target met (GPL-0090)    1.0031
   rows-2             1.0048                                         target met (GPL-0090)    1.0004
   rows-2, target 0.99 1.0048 1.0023 1.0022 1.0018 1.0015            gives up (GPL-0089)      1.0005
   rows-2, density 0.55 1.0041                                       target met (GPL-0090)    (stopped)
   rows-2, density 0.50 1.0015                                       target met (GPL-0090)    (stopped)
   rows-2, skip 1000  1.0048                                         target met (GPL-0090)    1.0004

Global route (``5_1_global_route.log``, final congestion report of the stage; the picture's count
from ``flow/congestion_png.py``):

.. code-block:: text

   run       overflow   Metal2   Metal3   Metal4   Metal5   wirelength   cells over capacity by the guides
   today     0          38.46%   33.01%   11.70%    9.06%   2,735,733 um   135
   rows-1    0          42.06%   35.06%   11.09%    7.53%   2,737,123 um    49
   rows-2    0          39.92%   32.06%   11.24%    7.03%   2,603,980 um    42

``runs/congestion.png`` is the picture of ``rows-2`` (``make global-route`` wrote it); its few
cells at capacity lie inside the deconvolver's logic and along the register rows of ``u_regs``
that hold the kernel, not between macros. ``runs/placement.png``, ``runs/timing_place_func.txt``
and ``runs/timing_place_shift.txt`` are those of ``rows-2``.

Against the targets: global placement no longer gives up, and the global route has no overflow,
but the weighted congestion ends at 1.0004, not below 1.0. The estimate stays at 1.00 whatever
the spreading: the routability mode asked for 0.99 inflated four times and stopped at 1.0015; a
density of 0.55 or 0.50 gave 1.0041 and 1.0015 at the first iteration; leaving out the gated
clock net changed nothing in the fourth decimal. The cause of that floor was not found; the
placer's congestion map is not written by the flow, and ``gui::dump_heatmap Routing`` has no data
in a batch session.

Timing
------

Placement (``runs/timing_place_func.txt``, slow corner, setup WNS and hold WNS):

.. code-block:: text

   clock        today setup   rows-2 setup   today hold   rows-2 hold
   clk_cfg            4.979          4.990        0.270         0.289
   clk_cfg_o          7.246          7.728        0.383         0.379
   clk_core           0.648          0.353       -0.690        -0.676
   clk_core_o         3.982          4.363        0.928         0.634
   clk_smp            0.041          0.105        0.397         0.404

The worst clk_core path of ``rows-2`` at placement is a scan-data path, ``scan_in[3]`` to the
SCD pin of ``u_deconvolver/ratio_saved[2][9]`` (one level, 0.353 ns): the chains that the place
stage stitches start at the west pins and this one enters the deconvolver first. The worst
functional clk_core path is in the deconvolver at 1.012 ns against 0.648 ns today; the
accumulator's worst path fell from 2.825 to 1.872 ns.

Global route (the stage's summary, ``global_route_timing.txt``, after its repair; ns):

.. code-block:: text

   clock          corner   today setup (TNS)     rows-2 setup (TNS)    today hold   rows-2 hold
   clk_cfg        slow     1.024                 0.840                 0.319        0.373
   clk_cfg        fast     5.634                 5.504                 0.103        0.119
   clk_core       slow    -0.225 (-0.473, 5)    -0.095 (-0.226, 5)     0.088       -0.045
   clk_core       fast     1.529                 1.559                -0.526       -0.548
   clk_smp        slow     0.404                 0.304                 0.247        0.278
   clk_smp        fast     0.593                 0.765                 0.149        0.155
   scan_clk_core  slow     8.380                 6.987                 0.088       -0.045
   scan_clk_core  fast    14.797                14.205                -0.562       -0.584

clk_core setup is better by 0.13 ns (TNS halved); clk_cfg and clk_smp setup are lower but over
0.3 ns. Hold is not: clk_core at slow goes from +0.088 to -0.045 ns, at an SRAM input
(``u_mem_perm/u_macro/A_DIN[22]``), and at fast from -0.526 to -0.548 ns. The fast-corner hold
failures of both runs are the same kind of path, ``scan_in`` ports to the first SCD pin of a
chain (seven endpoints in each, read with ``report_checks`` on both ``5_1_grt.odb``), which the
stage's hold repair does not fix in either run (``RSZ-0064``). ``rows-2`` also carries the leaf
clock-net step, which moves 72 mm of leaf clock wire from Metal2/Metal3 to Metal4/Metal5 and so
changes clock arrival; the two changes were not separated by a run.

Release 1.2: the placer's measure with the full layer capacity
--------------------------------------------------------------

The release build of 8e580a4 ended global placement at a weighted congestion of 1.0007
(``[INFO GPL-1005] Routability final weighted congestion: 1.0007``), its last routability iteration
with 1,160 overflowed tiles (1.59%) and a total overflow of 1.8775. Three attempts on the
placement side had left the figure at 1.00: the two-row floorplan, densities of 0.55 and 0.50, and
a routability target of 0.99 (Runs, above).

A third run asked whether the floor comes from the routing capacity that the placer sees. It
placed the release build's spares database (``2_spares.odb``) with the flow's settings but with
every layer adjustment set to 0 (``set_global_routing_layer_adjustment Metal2-Metal5 0.0``, in
place of the flow's 0.65, 0.5 and 0.15) and without the timing-driven mode, on three threads, in
a scratch session outside the flow (``global_placement -routability_driven -density 0.60 -pad_left
1 -pad_right 1 -force_center_initial_place``):

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 0.2539
   [INFO GPL-0042] Number of overflowed tiles: 1128 (1.54%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.0003
   [INFO GPL-0046] Average top 5.0% routing congestion: 1.0001
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0003
   [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
   [INFO GPL-1005] Routability final weighted congestion: 1.0002

With 2.9 times the Metal2 capacity and twice the Metal3 capacity, the number of overflowed tiles stayed within 3%
of the flow's (1,128 against 1,160), and the measure ended at 1.0002. The tiles that overflow do
so whatever the layer capacity, so the figure's floor of 1.00 is set by tiles that the
placement's spreading does not reach, not by the cells' density; which tiles they are was not
found, since the placer writes no congestion map in a batch session. The global route of the
first release build and of the trials of this release has no overflow. The target (below 1.0) stays missed after
three attempts, with 1.0007 as the best figure of a release build.

The second release build (commit 9bb9a63) shares the tie cells after global placement, so its
global placement is that of the first build; its figure is in the release record.
