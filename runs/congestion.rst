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
