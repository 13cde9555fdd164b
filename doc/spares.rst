Spare cells
===========

Release 1.1's layout had no spare cells, so its change had to be made as a functional ECO with new
cells in the base layers. Spread at 1% of the logic cells by area, spares would leave about 15
cells near the report unit, where that change needed 36 (design review, R22). From release 1.2 the
flow places clusters of spare cells over the logic band before global placement, dense enough
that a change of release 1.1's size can be made in the metal layers alone anywhere in the band.
This note gives the bound that sets their density and the derivation of the clusters from it. The
specification (Spare cells) and the integration notes list the clusters and their positions.

The bound
---------

Release 1.1's change (release 1.1 design note, Registers and cells) added 36 cells: 15
``mux2_1``, 10 ``nand2_1``, 10 ``o21ai_1`` and 1 ``nor3_1``. The spares must hold such a change
within a distance ``D`` of any point of the band: for every point of every placement row, the
spare cells within ``D`` (Manhattan) include 15 ``mux2_1``, 10 ``nand2_1``, 10 ``o21ai_1`` and 1
``nor3_1``.

``D = 400 um``. A metal-only change connects each spare to nets where the change is, so ``D`` is
added wire on each of its connections. Release 1.1's new cells, legalised beside the report FIFO,
already spread over 245 x 318 um (x 2,043 to 2,288 um, y 491 to 809 um), up to 563 um apart and
about 280 um from their middle. A bound of 400 um keeps a spare-cell change within about 120 um
of that spread, and on a 10 ns clk_core period a 400 um Metal2 or Metal3 connection costs a
fraction of the 6.4 ns that release 1.1's new path had (release 1.1 run record). The distance is
``SPARE_DISTANCE`` in the Makefile.

From the bound to the clusters
------------------------------

A cluster holding ``1/k`` of the change serves a point together with its ``k - 1`` nearest
neighbours. On a grid of pitch ``p`` across and ``q`` up, a point inside a grid cell has the
four corners of the cell around it:

- ``k = 1``: the nearest corner is at most ``(p + q) / 2`` away, at the cell's centre.
- ``k = 2``: the second nearest corner is also at most ``(p + q) / 2`` away, since at the centre
  all four are at that distance, and nearer a corner two of them come closer.
- ``k = 4``: the far corner is up to ``p + q`` away.

For the same ``D``, ``k = 1`` and ``k = 2`` need the same grid, so ``k = 2`` carries half the
change cells of ``k = 1``. ``k = 4`` must halve ``p + q``: with the pitch halved in both
directions it needs four times the clusters, each with a quarter of the change, which is as many
change cells as ``k = 1``, twice those of ``k = 2``, and four times the flops, tie cells and
other cells that every cluster carries (about 180 um2 a cluster). ``k = 2`` is the smallest: the
clusters hold half of release 1.1's mix.

Every cluster holds the following 35 cells (415.5 um2, 39.36 x 11.34 um, three rows):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - why
   * - ``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_o21ai_1``, ``sg13g2_nor3_1``
     - 8, 5, 5, 1
     - half of release 1.1's change, rounded up; two clusters hold the whole change
   * - ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - 2, 1
     - NOR and AOI forms that the change's mix lacks
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - polarity fixes; the ``inv_4`` drives a long new wire, or with an ``inv_1`` makes a buffer
   * - ``sg13g2_sdfrbp_1``
     - 1
     - the design's only register cell, so that a spare register is a scan flop like every other
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 8, 1
     - 63 inputs tied low, 8 to a tie cell (the kit's fanout limit), and the flop's reset tied
       high (inactive)

Drive strength 1 is the size that synthesis and release 1.1's change used. Every input is tied to
a tie cell of its own cluster, except the flop's clock, scan data and scan enable; every output is
left unconnected, except the flop's ``Q``, which scan insertion takes for the chain.

The grid
--------

The clusters stand on a grid of 4 rows and as many columns as the bound needs:

- Rows evenly from 30 um north of the south macro row (its 10 um halo and 20 um) to 30 um south
  of the north row, which bound the band over the whole width: ``q = 242.2 um``. With an even
  count no row lies on the band's centre line, where the clock trunk and root stand. Two rows
  would make ``q`` 727 um, and ``q / 2`` with the cluster's extent alone would exceed 400 um.
- Columns evenly from 20 um inside the west core edge to 20 um inside the east one.
- A grid point whose cluster would not be clear moves to the nearest clear place, in steps of one
  row up or down or four sites across. Clear means 10 um from every placement blockage (the
  macros with their halos and the channels; the halo keeps the SRAM pin access), 10 um from every
  cell that an earlier stage fixed, and outside the clock root: the rows from 3 below to 5 above
  the dividing gates, from the west core edge to 400 um east of the gates, where the tree stage
  fixes the clock mux, the trunk buffers, the phase counter, the unit gates and their drivers.

With ``k = 2``, ``D`` must cover ``(p + q) / 2`` plus the cluster's own extent, since a change is
counted only when the far corner of each cluster it draws from is within ``D`` (39.36 + 11.34 =
50.7 um), plus the strips of band outside the outer grid rows and columns. The stage measures
rather than estimates: for every row of the floorplan it takes a point every 20 um and at the row's
end, finds the radius within which the clusters, by the distance to their far corner, hold the
whole change, and takes the largest over all points. It tries column counts from the one whose
pitch across is ``2D`` upward and keeps the first that meets ``D``. The stage's log (FLW-0084),
run at commit 8910f88 on the floorplan of the build below:

.. list-table::
   :header-rows: 1

   * - columns (4 rows)
     - measured distance (um)
     - worst point (x, y um)
   * - 4
     - 785.1
     - (1,113.6, 1,230.4)
   * - 5
     - 558.9
     - (1,653.6, 361.0)
   * - 6
     - 513.0
     - (993.6, 1,230.4)
   * - 7
     - 597.3
     - (933.6, 1,230.4)
   * - 8
     - 464.9
     - (933.6, 1,230.4)
   * - 9
     - 403.1
     - (690.1, 1,181.2)
   * - 10
     - 470.1
     - (933.6, 1,230.4)
   * - 11
     - 365.0
     - (2,373.1, 1,230.4)

The count is not monotonic because clusters that fall on PERM, CORR or their keep-outs move, by
up to 169 um, and with them the worst point. 11 columns give ``p = 228.4 um``: 44 clusters,
``(p + q) / 2 + 50.7 = 286 um`` inside the grid, and 365.0 um at the worst point, the band's
north-east corner, where the rows north of the grid's top row reach 1,233.58 um beside EST0. Eight
clusters moved off their grid points, the largest by 169 um (``spare_r3_c03``, beside PERM). The
stage measures the placed cells again (365.0 um) and stops if any cluster's cells leave its box,
touch a keep-out or miss the bound.

In all, 44 clusters of 35 cells: 1,540 cells and 18,281.9 um2. The same stage with
``SPARE_DISTANCE=300`` (a scratch run on the same floorplan, commit 8910f88) needs 4 x 21
clusters, within 295.6 um: 84 clusters and 34,901.8 um2, nearly twice the area for a bound 25%
tighter.

The figures above are from the trial on the floorplan with PERM and CORR in the band (commit
8910f88). On the two-row floorplan of release 1.2 the same stage, in the release build of commit
8e580a4, chose 4 x 8 clusters, pitch 326.2 um across and 242.2 um up, a change within 379.7 um of
every point of the band (``FLW-0086``): 32 clusters of 35 cells, 1,120 cells and 13,296 um2
(``doc/spare_positions.rst``, generated from that build's database).

Clock and scan
--------------

Each spare flop's clock pin is put on the root net of its local clock domain before global
placement, so that the tree stage balances it with the registers around it and the clock report
counts it:

- ``clk_core`` (the net that ``u_clocks/u_gate_core`` drives) for the first ten columns. Every
  unit's registers are on clk_core, over the whole band.
- ``clk_cfg`` (the net of ``u_clocks/u_gate_cfg``) for the column nearest the east edge. The east
  port registers, register and report read side, stand at the east pins on clk_cfg; the
  forwarded clock ``clk_cfg_o`` is taken from their leaf. The other clk_cfg registers (control,
  ``SHIFT``, kernel taps) have no fixed side before placement.
- None on clk_smp, which clocks the capture pipeline alone, a few registers at the west pins.

The domain is chosen from the floorplan, before any register is placed. On the placed database
of the build below (commit bc751e0), a short OpenROAD script, not kept, took for each spare flop
the 20 nearest registers and the nets on their clock pins. The rule holds for 40 of the 44
clusters, in the sense that most of those registers are on the chosen domain or on a gated
branch of it (the unit gates of the correlator, deconvolver and report hang on clk_core, those of
the kernel taps, ``SHIFT`` and control on clk_cfg). It misses three:

- ``spare_r2_c05`` (x 1,185, y 913 um, clk_core) stands among the kernel tap registers: 15 of its
  20 nearest are on clk_cfg or its kernel gates.
- ``spare_r3_c10`` (the north-east cluster, clk_cfg) has no clk_cfg register among its 20
  nearest; they are deconvolver and clk_core registers.
- ``spare_r1_c10`` (clk_cfg) has 6 clk_cfg registers among its 20 nearest and 13 of the report's
  clk_core branch.

``spare_r0_c10`` has 10 clk_cfg and 10 clk_core registers among its 20 nearest, and
``spare_r2_c10`` 12 clk_cfg. A rule that reads the placement would need the flops' clock pins set
after global placement, where the tree builder would still balance them; the stage order asked
for here fixes them before it.

The flop's reset pin is tied high and its data input low. Its scan data and scan enable stay
open for the place stage, which stitches all scan cells by ``execute_dft_plan`` after global
placement: the spare flops are scan cells like any other, and join the chains (in this build all
on chain 7, see Results), in placement order within the chain.

Checks
------

``make spares-check`` holds a database (``SPARES_CHECK_DB``, by default the placed one) to the
list that the spares stage writes (``2_spares.txt``): every spare cell is present, of its master,
in its place and FIRM; every input has a net; each tie net drives at most 8 inputs and only
spares of its own cluster; no gate output and no ``Q_N`` drives anything; each flop's clock pin
is on the tree of the net it was hung on; its scan enable is ``scan_en``; its ``Q`` shares its
net with no other driver and drives one scan data input or ``scan_out`` port and nothing else;
and every flop lies on a chain from a ``scan_in`` port to a ``scan_out`` port. It was seen to
fail twice:

- On the spares stage's own database, before scan insertion: 184 faults, the 44 flops with no
  scan data or enable net and on no chain.
- On the placed database of the first build of the stage (commit 0994d45), where the spare
  flops' ``Q`` had no net: 1 fault, ``spare_r2_c02_ff0/Q`` shares net ``net7`` with another
  driver. That flop ended chain 7, and ``execute_dft_plan`` had joined its ``Q`` to the
  ``scan_out[7]`` net as it found it, which still carried the RTL's tie cell; sign-off's
  structure check failed on the same net (drivers that can fight). Since commit bc751e0 the
  stage gives each spare flop's ``Q`` a net of its own without loads, and scan insertion treats
  it like any other flop's.

The stage stops when no grid of up to ``SPARE_MAX_COLUMNS`` (40) columns meets the bound, and
when a placed cluster's cells leave its box, touch a keep-out or miss the bound. The first was
seen to fail with ``SPARE_DISTANCE=300 SPARE_MAX_COLUMNS=12`` (commit 4f24f11, scratch
folder): ``FLW-0085 no grid of up to 12 columns brings a change within 300 um``, after 12 columns
measured 344.4 um, and no database was written. The box check was seen to fail with
``SPARE_DISTANCE=300`` before commit 8910f88: two clusters had moved to the same place beside
PERM, and ``spare_r3_c05`` was placed to x = 589.44 um against a box ending at 586.08 um. Since
then, clusters already laid out count as keep-outs for the next.

Results
-------

Build of commit bc751e0 (``make place NUM_CORES=4``, then the checks below, 25 December 2026),
continued by ``make gds NUM_CORES=4`` with the same stage inputs (no overflow in the global
route, no violation left by the detailed router). The clock report ran at commit 65712b0, which
changed only documents; the spares check on the tree database at commit 8910f88; sign-off's lvs,
structure and equiv on the finished database at commit 67ef95a and the spares check there at
1586730, whose flow files give the same spares stage output:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - from
   * - clusters, cells, area
     - 44, 1,540, 18,281.9 um2
     - spares stage log (FLW-0090)
   * - measured distance for a change of release 1.1's size
     - 365.0 um (bound 400), planned and placed
     - spares stage log (FLW-0086, FLW-0094)
   * - standard-cell area after placement
     - 583,855.8 um2, of which spares 18,281.9 um2 (3.1%)
     - placed database, summed by a short OpenROAD script that is not kept
   * - global placement, final weighted routing congestion
     - 1.1418 (release 1.1's congestion note gives 1.1663 without spares)
     - global placement log (GPL-1005)
   * - spare flops on chains
     - 44, all on chain 7 (422 flops; chains 0 to 6 hold 428)
     - ``make spares-check``: PASS
   * - scan flush
     - 8 chains, 3,418 scan flops, a 492-bit pattern through each
     - ``make scan-flush``: PASS
   * - stitches into or out of a spare flop
     - 54; the longest 470 um, 4 over 400 um (all stitches: longest 1,614 um, 30 over 400 um)
     - placed database, measured by a short OpenROAD script that is not kept
   * - clock-tree report of the tree database (``make clock-report CLOCK_STAGE=cts``)
     - 3,127 clk_core registers, 40 of them spares, and 265 clk_cfg registers, 4 of them spares;
       clk_core skew 0.493 ns at slow (limit 0.6 ns); PASS at slow, typical and fast
     - report written to the build folder, not committed
   * - spare flops on the tree database
     - every clock pin on the tree of its net, every flop on chain 7 behind hold repair's delay
       cells
     - ``make spares-check SPARES_CHECK_DB=.../4_cts.odb``: PASS
   * - sign-off lvs, structure, equiv on the finished database and GDS (``make gds``)
     - PASS (lvs 12 of 12 items, 506 s); no allowance added
     - ``signoff run --only lvs,structure,equiv`` with a copy of the configuration whose
       ``files.odb`` and ``files.gds`` are ``build/flow/final/hinterland_lwr.*``
   * - spare cells on the finished database
     - every listed cell in place and FIRM, 44 flops on chain 7
     - ``make spares-check SPARES_CHECK_DB=build/flow/final/hinterland_lwr.odb``: PASS
   * - sign-off structure, equiv, crossings on the placed database
     - PASS, no allowance added; equiv compared 3,376 registers' next states, the spare flops,
       which drive nothing in functional mode, not among them
     - ``signoff run`` with a copy of the configuration whose ``files.odb`` is the placed database

Scan insertion put all spare flops on chain 7; it seems to fill the chains in the order in which
the database holds the cells, where the spares come last (the tool's source was not read). Their
stitches follow the placement within the chain.

Area
----

The spares count in the cell area, whose target for release 1.2 is at most release 1.1's
639,110 um2 (sign-off's ``cell_area_um2``). Sign-off's placement check on the finished database
of this build (``build/flow/final``, after ``make gds``, before the timing ECO stage; ``--only
placement`` with a copy of the configuration pointing at it) gives 653,155.0 um2, of which the
spares are 18,281.9 um2 (2.8%): 14,045 um2 over the target with the spares, 4,236 um2 under it
without them. The ECO stage, not run here, adds its repair cells to that. The clock gates that
other work adds must take out at least the difference: synthesis gives 1,104 registers with an
enable (``$_DFFE_`` cells), whose enable multiplexers or equivalent gates the gates replace. That
saving has not been measured here. A bound of 300 um would double the spares' area (34,901.8
um2, above); a looser bound than 400 um would save area at the cost of longer connections in a
metal-only change.

Not done
--------

This work did not judge timing with the spares: the tree stage's repair found 4 setup endpoints,
and its hold repair's log ends at -0.626 ns on a scan data pin (``u_mem_acc1/rd_data_o[0]``, the
first flop of chain 2, behind the ``scan_in[2]`` port buffer, not a spare's stitch), and no routed timing report, timing ECO stage, DRC or whole sign-off run was made on
this build.
