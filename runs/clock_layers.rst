Clock wire on Metal2 and Metal3 in release 1.0
==============================================

The layout of release 1.0 (commit 0ebbe95, built from 688ae83; the release build folder of
``runs/release_1_0.rst``) was read, not built again. The flow asks for clock nets on Metal4 and
Metal5 (``MIN_CLOCK_ROUTING_LAYER = Metal4`` in ``flow/config.mk``; ``set_routing_layers -clock
Metal4-Metal5`` in ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
``flow/eco.tcl`` and ``flow/eco_route.tcl``), yet 54% of the routed clock wire lies on Metal2 and
Metal3. This record finds the cause stage by stage. Nothing in the flow was changed.

What was read
-------------

- Databases of the release build: ``5_1_grt.odb`` (MD5 c2d210ab), ``5_2_route.odb`` (21e1cf01),
  ``7_eco2_shift_fast.odb`` (3d9e5fe4, the input of the last ECO route) and
  ``eco/hinterland_lwr.odb`` (d58c5605, the database that sign-off read), each with
  ``flow/clock_layers.py`` (committed with this record; it writes the tables below):

  .. code-block:: text

     CLOCK_LAYERS_DBS="5_1_grt.odb 5_2_route.odb 7_eco2_shift_fast.odb eco/hinterland_lwr.odb" \
       openroad -threads 2 -python -exit flow/clock_layers.py

  It reads the guides that the database holds and the wire of every net of signal type CLOCK.
  The guides in ``5_1_grt.odb`` are those that ``route.guide`` holds (``write_guides`` writes the
  file from the same global route at the end of ``flow/global_route.tcl``); the file itself was
  read for single nets (``clock_trunk_1``, ``clock_trunk_2``, ``clock_trunk_3``).
- Logs ``5_1_global_route.log``, ``5_2_detail_route.log``, ``7_eco1_*.log``, ``7_eco2_*.log``.
- The scripts ``flow/global_route.tcl``, ``flow/detail_route.tcl``, ``flow/eco.tcl``,
  ``flow/eco_route.tcl``, ``flow/cts.tcl`` and ``flow/parasitics.tcl`` of this commit.
- The OpenROAD binary (26Q2) was searched for symbol names; its source is not on this machine and
  was not read.

Not done: no detailed route was run; the GDS and the DEF were not read (the DEF is written from
``eco/hinterland_lwr.odb``, whose figures below agree with the 136 mm and 54% that
``runs/release_1_0.rst`` gives for the ECO DEF).

Clock nets
----------

The database holds 834 nets of signal type CLOCK, the count that the global router prints
(``[INFO GRT-0019] Found 834 clock nets.``, ``5_1_global_route.log`` line 17). They fall into two
classes by their loads:

- 214 non-leaf nets, whose loads are buffers and inverters only: the trunk
  (``clock_trunk_*``), the gate stubs and drivers, and the tree's inner nets.
- 620 leaf nets, with at least one clock pin of a register (3,374 ``sg13g2_sdfrbp_1`` CLK pins),
  of a clock gate (13 ``sg13g2_slgcp_1`` CLK pins) or of an SRAM (10 A_CLK and B_CLK pins, on the
  10 ``sram_clock_*`` nets).

Global route
------------

``flow/global_route.tcl`` sets the clock range before both of its global routes:

.. code-block:: tcl

   set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
     -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

The log prints only the signal range (``[INFO GRT-0020] Min routing layer: Metal2``,
``[INFO GRT-0021] Max routing layer: Metal5``); no line names the clock range. The binary carries
a function ``grt::GlobalRouter::isNonLeafClock(odb::dbNet*)`` (also exported to the scripting
interface as ``GlobalRouter_isNonLeafClock``), and the guides split exactly along the two classes
above. Guides of ``5_1_grt.odb`` in global-route cells of 7.2 um; a "single" box is one cell (a
via stack or a pin cell), a "run" is wire along the layer, counted in cells; "nets" counts the
nets with a run on Metal2 or Metal3:

.. code-block:: text

                               Metal1    Metal2    Metal3    Metal4    Metal5      nets
     non-leaf single              942       942       950      1241         0
     non-leaf run                   0         0        30      2835      5184         2
     leaf single                 4151      3869       165        61         0
     leaf run                       0      3338      6563       345       562       613
     sram single                   10         8         0         0         0
     sram run                       0        15         4         0         0        10

212 of the 214 non-leaf nets have no run below Metal4; 613 of the 620 leaf nets run on Metal2
or Metal3, and their runs are 92% on those two layers (9,901 of 10,808 cells). The trunk, for
example, is a Metal5 run from via stack to via stack (``route.guide``, ``clock_trunk_1``:
``21600 784800 424800 792000 Metal5`` between one-cell boxes on Metal1 to Metal4).

The clock range therefore reaches only the non-leaf nets; the leaf nets take the signal range,
Metal2 to Metal5, and the router's costs put them where signals go. The stage's first global
route, run again on ``4_cts.odb`` with the flow's layer settings (``flow/clock_leaf_reroute.tcl``,
below), gave the same split: ``[INFO FLW-0122] full route, clock range Metal4-Metal5: leaf clock
nets with a Metal2/Metal3 run 613 of 620, non-leaf 2 of 214``.

Detailed route
--------------

``flow/detail_route.tcl`` routes from these guides; ``5_2_detail_route.log`` has no line on a
clock layer range. The wire follows the guides (``5_2_route.odb``, um; a "stub" is a segment on
Metal1 to Metal3 of at most 2 um that overlaps a pin of its net, the pin access; the rest is
"other"):

.. code-block:: text

                               Metal1    Metal2    Metal3    Metal4    Metal5     total
     non-leaf stub                  0        49        97         0         0       146
     non-leaf other                 0       365      1168     20018     36326     57878
     leaf stub                      0       862       221         0         0      1082
     leaf other                     0     24503     46478      2352      3994     77326
     sram stub                      0        12         0         0         0        12
     sram other                     0       128         3         0         0       131

     clock wire 136.4 mm, Metal1 to Metal3 73.7 mm (54.1%), of which stubs 1.23 mm and routing
     72.5 mm (53.1%); 0 clock nets without wire
       non-leaf: 58.0 mm, Metal1 to Metal3 1.7 mm, of which stubs 0.15 mm
       leaf: 78.4 mm, Metal1 to Metal3 72.1 mm, of which stubs 1.08 mm

Single nets (wire in um per layer; guide run cells per layer below each):

.. code-block:: text

                                class      pins    Metal1    Metal2    Metal3    Metal4    Metal5
     clock_trunk_1           non-leaf         2       0.0       0.0       0.0       0.8     401.6
       guide run cells                                  0         0         0         0        55
     clock_trunk_3           non-leaf         2       0.0       0.0       0.0      22.7     413.8
       guide run cells                                  0         0         0         4        58
     sram_clock_1                leaf         2       0.0      13.9       0.0       0.0       0.0
       guide run cells                                  0         1         0         0         0
     clknet_leaf_33_clk_co       leaf         9       0.0     150.5     376.7       0.0       0.0
       guide run cells                                  0        21        53         0         0

The pin access is small: 1.2 mm of the 73.7 mm below Metal4. A trunk net has no wire below Metal4
at all; the leaf net ``clknet_leaf_33_clk_core_regs`` (the script cuts the name at 21
characters), with seven registers and the ``clk_core_o`` forwarding buffer, lies wholly on Metal2
and Metal3, as its guide does; the SRAM clock net ``sram_clock_1`` is a 14 um Metal2 wire from its
buffer to the A_CLK pin of ``u_mem_acc0``, which the macro has on Metal2.

ECO rounds
----------

Each round (``flow/eco.tcl``) opens an incremental global route (``global_route
-start_incremental``), takes the wires off the nets that it changed and closes it
(``-end_incremental``), which guides those nets again; its logs print no router line. The ECO
route (``flow/eco_route.tcl``) found nets without wires (``[INFO FLW-0086] 468 signal nets
without wires after the ECO rounds`` in ``7_eco1_route.log``, 31 in ``7_eco2_route.log``), so it
took the wires off every net and routed all of them again from the guides. No round touched a
clock net's guides: all 834 are the same in ``5_1_grt.odb``, ``5_2_route.odb``,
``7_eco2_shift_fast.odb`` and ``eco/hinterland_lwr.odb``. The new route repeats the old split
(``eco/hinterland_lwr.odb``):

.. code-block:: text

     clock wire 136.5 mm, Metal1 to Metal3 73.8 mm (54.1%), of which stubs 1.26 mm and routing
     72.5 mm (53.2%); 0 clock nets without wire
       non-leaf: 58.0 mm, Metal1 to Metal3 1.7 mm, of which stubs 0.15 mm
       leaf: 78.4 mm, Metal1 to Metal3 72.1 mm, of which stubs 1.11 mm

Cause
-----

The global router applies the clock range of ``set_routing_layers -clock`` to non-leaf clock
nets only; a net that reaches a register, clock-gate or SRAM clock pin is routed in the signal
range. The split of the guides shows it on all 834 nets; the function name in the binary agrees;
the router's source was not read. The detailed router and the ECO route follow the guides, and
pin access adds only 1.2 mm. The 72 mm of clock wire on Metal2 and Metal3 is the leaf nets'
routing, 53% of the clock wire; the non-leaf nets keep to Metal4 and Metal5 (56 of their 58 mm).

What it touches: ``flow/parasitics.tcl`` estimates every clock net with the resistance and
capacitance of Metal4 and Metal5 (``set_wire_rc -clock -layers`` of that range) until the global
route. The leaf wire, 57% of the clock wire, is then estimated on layers with a quarter of
Metal2's resistance while it is routed on Metal2 and Metal3. The tree stage's note on SRAM clock
pins in ``flow/cts.tcl`` (placement estimates "put the leaves early") fits this; it was not
measured here. From the global route on, the estimates use the guides' layers, and timing and the
clock report come from extraction, as ``README.md`` says.

Fix for the next implementation release (as proposed then)
----------------------------------------------------------

1. Say what the router does: in ``flow/config.mk`` and ``flow/parasitics.tcl``, the clock range
   holds for the non-leaf nets (trunk, gate drivers, inner tree); leaf nets route in the signal
   range.
2. Estimate the leaf nets as they are routed: before the global route, take the clock-net wire
   values from the layer mix that the route gives (release 1.0: 58 mm on Metal4 and Metal5 for
   non-leaf nets, 72 mm on Metal2 and Metal3 for leaf nets) rather than from Metal4 and Metal5
   alone, and compare the tree stage's estimated leaf arrivals with the routed ones.
3. If leaf wire must go above Metal3, the flow needs a step of its own; ``set_routing_layers``
   does not give it. One lead, tried on ``4_cts.odb`` in memory with
   ``flow/clock_leaf_reroute.tcl`` (it writes no database): after the full global route, an
   incremental route (``global_route -start_incremental``, the signal range set to Metal4-Metal5,
   each leaf net's driver moved one site east, ``-end_incremental``) rerouted 73 clock nets
   (``[INFO GRT-0009] rerouting 73 nets.``, ``[INFO FLW-0124] clock nets whose guides changed in
   the incremental route: 73``), and the leaf nets with a run on Metal2 or Metal3 went from 613
   to 571 (``CHANGE=move``). Disconnecting and connecting again a clock pin of each leaf net
   rerouted nothing (``CHANGE=reconnect``: ``rerouting 0 nets.``, 613 of 620 after). The lead
   reaches only the nets that the incremental route takes as changed; a real step would have to
   guide all 620 leaf nets, and its detailed route, timing and clock skew would have to be
   measured, none of which was tried. The leaf nets would then need a via stack from Metal1 to
   Metal4 at each of the 3,374 register pins, against the Metal4 demand of the signals.
4. Report clock wire per layer after the route (``flow/clock_layers.py`` on the routed and ECO
   databases), so that the split is seen in every run.

``flow/clock_layers.py`` fails with ``CLOCK LAYERS FAIL`` and exit status 1 on a missing database (seen:
``CLOCK LAYERS FAIL: no file /nonexistent.odb``) and on a database with neither guides nor clock
wire (seen on ``3_place.odb``); on a database with guides but no wire (``5_1_grt.odb``) it prints
the guides and says that no clock net has wire.
``flow/clock_leaf_reroute.tcl`` stops with ``[ERROR FLW-0120]`` on a ``CHANGE`` other than
``move`` or ``reconnect`` (seen with ``CHANGE=bogus``, exit status 1) and with ``FLW-0121`` on a
database without leaf clock nets (not seen).

Release 1.2: leaf clock nets on Metal4 and Metal5
=================================================

What OpenROAD 26Q2 offers was read from ``openroad -help``, the commands' ``-help``, the ORFS
documents in ``/opt/orfs/docs`` and the symbols of the binary: ``set_routing_layers`` sets one
signal and one clock range; ``create_ndr`` takes ``-name``, ``-spacing``, ``-width`` and ``-via``
and no layers, and ``dbTechNonDefaultRule`` has no layer range; ``dbNet`` has no layer range.
``grt::GlobalRouter::getNetLayerRange`` (disassembled) takes the lowest pin layer, then the clock
range if ``isNonLeafClock`` holds and the signal range otherwise; nothing else enters. The
incremental route (``global_route -start_incremental`` / ``-end_incremental``) takes again the
nets that changed, with the ranges in force when it ends, but only those whose pins moved to
other routing cells or whose route no longer covers them (``updateDirtyNets`` calls
``pinPositionsChanged`` and ``netIsCovered``), which is why the earlier lead that moved drivers
one site reached only 73 nets.

Fix (commit 7fb4ccf)
--------------------

``flow/clock_leaf_route.tcl``, sourced by ``flow/global_route.tcl`` and
``flow/detail_route.tcl``, defines ``route_leaf_clock_nets``: it finds the leaf clock nets (signal
type CLOCK with a clock pin of a register, clock gate or SRAM among the loads, the rule of
``flow/clock_layers.py``), opens an incremental route, sets the signal range to the clock range
(Metal4-Metal5), moves every leaf net's driver 30 um (four routing cells) towards the core's
centre line, closes the route, and does the same again moving each driver back; then it sets the
signal range back to Metal2-Metal5. The second route is the one kept; every driver ends where it
stood, with its placement status. The drivers' input nets (non-leaf, on the clock range in any
case) are routed again with them. The global-route stage calls it after its first full route,
after the full route that follows the repair, and after the antenna repair; the detailed-route
stage calls it in each antenna round, before the router routes the changed nets, when a leaf net
has a guide run below Metal4. ``flow/detail_route.tcl`` sets the same layers as before and
routes from these guides; ``detailed_route`` has only design-wide layer limits.

Both routing stages then run ``flow/clock_layers.py`` with a bound
(``CLOCK_LAYERS_MIN_HIGH_PCT``): the global-route stage fails unless 95% of the clock nets' guide
run cells lie on Metal4 and Metal5, the detailed-route stage unless ``CLOCK_WIRE_MIN_HIGH_PCT``
of their wire does (80%, see below). The bound was seen to fail: on the global route of commit
6a49d8e (``CLOCK LAYERS FAIL: 50.2% of the clock guide run cells on Metal4 and Metal5 ...,
below 95%``), on the first detailed route below at 95% (``CLOCK LAYERS FAIL: 84.2% of the clock
wire ...``, the stage ended with exit status 1), and on a bound that is no number
(``CLOCK_LAYERS_MIN_HIGH_PCT=abc``).

Run
---

Build variant ``rows-2`` of the congestion record (floorplan of commit 25b8c99, routing of
commit 7fb4ccf, three threads), ``make detail-route``. Global route (``5_1_global_route.log``):

.. code-block:: text

   [INFO FLW-0132] first route: 641 leaf clock nets from 641 drivers (sg13g2_buf_16 631
     sg13g2_buf_4 10); with a run below Metal4: 634 after the full route, 0 after the leaf route
   [INFO FLW-0132] route after the repair: ... 633 after the full route, 1 after the leaf route
   [INFO FLW-0132] route after the antenna repair: ... 8 after the full route, 1 after the leaf route
   each incremental route: [INFO GRT-0009] rerouting 760 nets.; overflow 0 on every layer

The one net left, ``clknet_leaf_96_u_deconvolver/gclk``, has guide boxes two cells long on
Metal3 at its pins, not runs across the band. ``flow/clock_layers.py`` on ``5_1_grt.odb``: 17,883
of 17,897 guide run cells of the clock nets on Metal4 and Metal5 (99.9%), against 9,573 of 19,079
(50.2%) for commit 6a49d8e.

Detailed route (``5_2_detail_route.log``, 26 minutes): violations 7,927, 1,324, 842, 16, 0;
22 antenna violations, the first antenna round (diodes, the leaf step again because of the one
net above, 760 nets routed again, violations 2,008 to 0), 3 antenna violations, the second round
(violations 11 to 0); 2 antenna violations at the end, 0 routing violations. ``flow/clock_layers.py``
on ``5_2_route.odb``:

.. code-block:: text

                               Metal1    Metal2    Metal3    Metal4    Metal5     total
     non-leaf stub                  0        33        98         0         0       131
     non-leaf other                 0       281       902     22420     34212     57815
     leaf stub                      0       598       578         0         0      1176
     leaf other                     0      7451     10622     19649     33255     70977
     sram stub                      0        10         0         0         0        10
     sram other                     0        23         9        99         0       131

     clock wire 130.1 mm, Metal1 to Metal3 20.6 mm (15.8%), of which stubs 1.31 mm and routing
     19.3 mm (14.8%); 0 clock nets without wire
     clock wire on Metal4 and Metal5: 109.5 mm of 130.1 mm (84.2%)

The share on Metal4 and Metal5 rose from 45.9% (release 1.0, 136.4 mm) to 84.2%; the leaf nets'
wire on Metal2 and Metal3 fell from 72.1 to 19.2 mm. The target of 95% is not met. The guides
of the leaf nets lie wholly on Metal4 and Metal5 apart from the one-cell boxes at their pins
(Metal1 to Metal3, 4,190 on Metal2 and on Metal3), and the router uses them there. Of the leaf
nets' Metal2 and Metal3 segments (stubs included), 4,455 are at most 7.2 um long (one routing
cell; 12.2 mm) and 675 longer (7.1 mm), read from ``5_2_route.odb`` with a one-off script:
the router joins sinks near each other, and reaches the Metal4 track it takes, on Metal2 and
Metal3. Whether each segment lies inside a pin cell was not checked. A finer routing grid or pin-cell guides reduced to the via stack would be the
next things to try; neither was tried. The detailed-route stage's bound is therefore 80%, a guard
against the 46% of releases 1.0 and 1.1 coming back, not the 95% aimed at.

The detailed-route stage was run again with the bound of commit dd34c4c (the same guides; 22
minutes, the same violation counts in each iteration and antenna round): the same tables to the
micrometre, ``CLOCK LAYERS PASS: 84.2% of the clock wire on Metal4 and Metal5 ..., at least 80%``.

Not done: timing and clock skew after the detailed route were not measured (no finish, extraction
or clock report was run on this layout); the global-route stage's timing summary with the leaf
step is in the congestion record.

Release 1.2, detailed route
===========================

The release 1.2 design note asks for at least 95% of the routed clock wire on Metal4 and Metal5.
The messages of the new steps are quoted below as FLW-0160 to FLW-0163; the runs of this section
printed them as FLW-0150 to FLW-0153, which were renumbered when the steps joined the flow, since
the tree and ECO stages use those numbers.
The global route meets it for the guides (99.5% of the clock nets' guide run cells); the
detailed route of the release build did not. This section finds where the rest lies, judges the
router's means, and records each attempt with its figures. The release build is the one of the
release 1.2 run record (clone of commit 8e580a4, 8 threads); a copy of its build folder was used,
and every trial started from its ``5_1_grt.odb`` (MD5 fd193887) or ``5_2_route.odb`` (adebe94b).
Trials ran on 4 threads with scripts outside the repository, on a machine shared with another
8-thread job.

Where the clock wire below Metal4 lies
--------------------------------------

``flow/clock_layers.py`` on the release build's ``5_2_route.odb``: 208.0 mm of clock wire, 20.4 mm
of it on Metal1 to Metal3, 187.5 mm (90.2%) on Metal4 and Metal5; leaf nets 17.9 mm below Metal4
(stubs 1.2 mm), non-leaf nets 2.5 mm. ``flow/clock_low_wire.py`` (added here) cuts each clock net's
Metal1 to Metal3 wire into connected pieces and counts, for each piece, the clock pins it reaches
and the vias that take it up to Metal4 (Metal2 and Metal3 length in um):

.. code-block:: text

     class     pins              vias up               pieces  Metal2+3 um
     leaf      no pin            one or more                10           22
     leaf      one pin           no via up                   1           14
     leaf      one pin           one via up               2221         1605
     leaf      one pin           two or more vias up        72          447
     leaf      two or more pins  no via up                 151         4188
     leaf      two or more pins  one via up                549         8390
     leaf      two or more pins  two or more vias up       170         3267
     non-leaf  no pin            any                         2            2
     non-leaf  one pin           any                      1246         1145
     non-leaf  two or more pins  any                       166         1327

     leaf pieces that join pins, by piece length: <= 2 um 41, <= 7.2 um 918, <= 15 um 2,958,
     > 15 um 11,928

So the access of a single pin to Metal4 is small (2.1 mm for the leaf nets); 15.8 mm of the leaf
nets' wire below Metal4 lies in pieces that join two or more sinks there, most of it in pieces
longer than two routing cells. One net, ``clknet_2_1__leaf_clk_smp_tree``, holds 1.06 mm of it: its
guide runs 145 cells along Metal3 (the one leaf net that the global route's leaf step leaves below
Metal4); the next, leaf nets of eight deconvolver registers each, hold 70 to 83 um. The guides of a
leaf net's pins are one routing cell (7.2 um) on Metal1 to Metal4; where sinks lie in
neighbouring cells these touch, and the router joins the sinks through them on Metal2 and Metal3.
That the pieces lie inside the guides was not checked segment by segment.

What the router offers
----------------------

Read from ``detailed_route``'s help and from trial runs of OpenROAD 26Q2: the detailed router
routes every net in one layer range, the signal range of ``set_routing_layers`` (its own
``-bottom_routing_layer`` option stops with ``[ERROR DRT-0509] -bottom_routing_layer is
deprecated. Use set_routing_layers command instead.``); it does not read the clock range, as
the clock wire on Metal2 and Metal3 of every release shows. ``-via_in_pin_bottom_layer``,
``-via_in_pin_top_layer`` and ``-via_access_layer`` govern how pins are reached, which concerns
the 2.1 mm of single-pin access, not the 15.8 mm that joins sinks; they were not tried.
``create_ndr`` sets width, spacing and vias, no layers (release 1.2 section above); not tried.
Rewriting the leaf nets' guides so that Metal2 and Metal3 are kept only in the pin's own cell
would change nothing: they already are one cell at each pin, and the joins run through the
neighbouring pins' cells; smaller guides would need a finer routing-cell grid, which was not
tried. That leaves routing the clock nets in a run of their own with the clock range as the
router's layer range.

Attempts
--------

1. Clock nets after the signals. On the release build's ``5_2_route.odb``, the wires were taken
   off all 1,202 clock nets and ``detailed_route`` run with the signal range set to
   Metal4-Metal5, the signal wires in place. Violations 3,854, 1,210 and 1,203 in the first three
   iterations; at the third, 795 shorts and 142 spacing violations on Metal3 and 229 shorts on
   Metal4. The via stacks from the pins to Metal4 cross signal wire on Metal3, which the router
   cannot move in that range. Stopped by hand after the third iteration (4 minutes).
2. Clock nets first, in one session. On ``5_1_grt.odb``, every net that is not a clock net was
   held out of the route (its guides put aside, the net marked special) and the 1,202 clock nets
   routed with the signal range set to Metal4-Metal5: violations 2,594, 45, 38, 32 and from the
   fifth iteration 30 to 32, stopped by hand after 46 iterations. The 30 left after 8 iterations
   (``-droute_end_iter 8``) are all shorts of the 10 SRAM clock nets with their macros, three at
   each A_CLK pin, on Metal3 and Metal4: the pin lies on Metal2 and the via stack runs into the
   macro's shapes. The clock wire of that run was 208.4 mm with no wire on Metal2 or Metal3
   (router log). With the held nets given back, a second ``detailed_route`` in the same session
   stopped with ``[ERROR DRT-0218] Guide is not connected to design`` for signal nets after
   ``[WARNING DRT-0215] Pin ... not covered by guide``: the router keeps the design it read in
   its first run, with those nets special.
3. Clock nets first, signals in a second session. The database of attempt 2 (8 iterations),
   read in a new session and routed with the signal range Metal2-Metal5: violations 6,802,
   1,168, 835, 9, 2, 2, 0 (the release build's first route: 7,574, 1,325, 938, 9, 4, 0); wire
   2,010.8 mm against 2,012.0 mm, vias 249,818 against 246,096; 21 nets with antenna violations
   against 24, none of them a clock net (``check_antennas -verbose``). ``flow/clock_layers.py``:
   208.4 mm of clock wire, 207.9 mm (99.8%) on Metal4 and Metal5; ``flow/clock_low_wire.py``:
   0.42 mm on Metal2 and Metal3, on 27 nets (the 10 SRAM clock nets and nets that the second
   run rerouted). No antenna round was run on it.

   Routed timing (``flow/route_report.tcl``, mode func, extracted), release build's
   ``5_2_route.odb`` against attempt 3 (setup WNS / hold WNS in ns; setup TNS 0 in both):

   .. code-block:: text

                      slow                         fast
                      release      attempt 3       release      attempt 3
      clk_cfg         1.644/0.351  1.655/0.351     6.343/0.105  6.340/0.104
      clk_cfg_o       7.556/0.167  7.551/0.169     8.083/0.040  8.082/0.039
      clk_core        0.635/0.062  0.634/0.089     1.562/-0.016 1.559/0.001
      clk_core_o      4.470/0.506  4.464/0.511     4.934/0.150  4.932/0.152
      clk_smp         0.868/0.211  0.866/0.209     1.759/0.154  1.755/0.159

   The release build's routed database comes after its antenna rounds, attempt 3's before any;
   the clock report (skew, insertion) was not run on either.

Change (commit 523344c)
-----------------------

``flow/detail_route_clock.tcl`` (new) reads ``5_1_grt.odb``, holds every net that is not a clock
net, and the SRAM clock nets, out of the route (guides put aside, net marked special), routes the
other clock nets with the layer range Metal4-Metal5, gives the held nets back (it stops with
``FLW-0161`` unless every guide is back) and writes ``5_2_clock_route.odb``.
``flow/detail_route.tcl`` reads that database in a new session and routes the rest on
Metal2-Metal5; the router keeps the clock wire. Its antenna rounds no longer call the global
route's leaf step (``route_leaf_clock_nets``): that step moves every leaf net's driver, which
took the wires off all leaf clock nets in each round (``rerouting 925 nets`` in the release
build), and the router then routed them again in the signal range; a clock net that the diodes'
route changes is now routed with the signals, and ``FLW-0162`` names it. The Makefile runs the two
scripts in the detailed-route stage, and the stage's bound (``CLOCK_WIRE_MIN_HIGH_PCT``) is 95%.

Run
---

``make detail-route NUM_CORES=4`` in the worktree of commit 523344c, in the copy of the release
build's folder. With 4 threads every stage's command differs from the release build's, so all
stages ran again; ``4_cts.odb`` (ebda9bc0) and ``5_1_grt.odb`` (fd193887) came out byte for byte
the release build's. The detailed-route stage took 1,354 s (log ``5_2_detail_route.log``):

.. code-block:: text

   [INFO FLW-0160] clock-first route: 1192 clock nets on Metal4-Metal5; 43640 other nets held
     with 265240 guides
   clock run: violations 2,573, 7, 2, 0; wire 208.3 mm, vias 25,169
   [INFO FLW-0062] leaf clock nets with a guide run below Metal4: 1; clock nets without wire: 10
   signal run: violations 6,790, 1,143, 823, 10, 0; wire 2,010.7 mm, vias 249,810
   21 nets with antenna violations; round 1: 6 clock nets rerouted by the diodes' route (FLW-0162),
     violations 184, 9, 7, 0; 4 nets with antenna violations; round 2: 4 clock nets (FLW-0162),
     violations 38, 4, 2, 0; 1 net with an antenna violation (est0_wdata[24])
   CLOCK LAYERS PASS: 99.7% of the clock wire on Metal4 and Metal5 in .../5_2_route.odb, at least 95%

``flow/clock_layers.py`` on that ``5_2_route.odb`` (MD5 5e3c574e):

.. code-block:: text

                               Metal1    Metal2    Metal3    Metal4    Metal5     total
     non-leaf stub                  0         5         8         0         0        14
     non-leaf other                 0        29        25     36950     70080    107085
     leaf stub                      0        23        15         0         0        37
     leaf other                     0       250       272     38639     62092    101254
     sram stub                      0         9         1         0         0        10
     sram other                     0        49        10        89         0       147

     clock wire 208.4 mm, Metal1 to Metal3 0.6 mm (0.3%), of which stubs 0.05 mm and routing
     0.6 mm (0.3%); 0 clock nets without wire
     clock wire on Metal4 and Metal5: 207.8 mm of 208.4 mm (99.7%)

Against the release build's detailed route: clock wire below Metal4 from 20.4 to 0.6 mm, clock
wire 208.0 to 208.4 mm; all wire 2,011.9 to 2,010.9 mm (Metal2 604.1 to 597.0, Metal3 787.7 to
774.5, Metal4 324.9 to 332.2, Metal5 295.2 to 307.2 mm); vias 246,284 to 249,833 (+1.4%); router
violations 0 at the end of every run in both; antenna violations at the end 1 in both, on the same
signal net ``est0_wdata[24]`` (``check_antennas -verbose``).

Checks seen to fail
-------------------

- The stage's bound at 95%: ``CLOCK_LAYERS_DBS=5_2_route.odb CLOCK_LAYERS_MIN_HIGH_PCT=95 openroad
  -threads 1 -python -exit flow/clock_layers.py`` on the release build's ``5_2_route.odb``:
  ``CLOCK LAYERS FAIL: 90.2% of the clock wire on Metal4 and Metal5 ..., below 95%``, exit
  status 1.
- ``FLW-0161``: a copy of ``flow/detail_route_clock.tcl`` with the ``detailed_route`` call taken
  out and the first held guide not given back, on a copy of ``5_1_grt.odb``: ``[ERROR FLW-0161]
  265239 guides given back of 265240 held``, exit status 1, no database written.
- ``flow/clock_low_wire.py``: ``CLOCK LOW WIRE FAIL: no file '/nonexistent.odb'`` and, on the
  release build's ``5_1_grt.odb``, ``CLOCK LOW WIRE FAIL: no clock net has wire``, exit status 1
  each.

Third antenna round (commit 407a26d)
------------------------------------

The one antenna violation left by both the release build and the run above is on a signal net.
On the run's ``5_2_route.odb``, a third round (``repair_antennas``, then ``detailed_route``; a
trial script) inserted one diode and one jumper on ``est0_wdata[24]``, took the wire off no clock
net, and routed with violations 7, 2, 2, 0; ``check_antennas`` then found none. The antenna loop of
``flow/detail_route.tcl`` now runs at most three rounds, and the stage fails with ``FLW-0163`` on
any antenna violation left after them (seen to fail on the run's ``5_2_route.odb`` above:
``[ERROR FLW-0163] 1 nets with antenna violations after the antenna rounds``, exit status 1).

``make detail-route NUM_CORES=4`` of commit 407a26d in the same folder (only the detailed-route
stage ran; 1,671 s): every figure of the run above up to the second round's end again (clock run
2,573, 7, 2, 0; signal run 6,790 to 0; the same clock nets in ``FLW-0162``), then round 3:
``[INFO FLW-0162] antenna round 3: 0 clock nets without wire``, violations 7, 1, 0, ``Found 0 net
violations``; ``CLOCK LAYERS PASS: 99.7% ...``, the same clock-wire table as above. Wire 2,010.9 mm,
vias 249,841; ``5_2_route.odb`` MD5 96903e8c.

``flow/clock_low_wire.py`` on it: 0.63 mm of Metal2 and Metal3 clock wire on 38 of the 1,202 clock
nets; the most on leaf nets of 5 to 8 sinks (52 um and less each), among them five of the ten
clock nets that the diodes' routes took the wire off (``clknet_2_2__leaf_u_accumulator/record_clk``
47 um, ``clknet_leaf_148_u_deconvolver/gclk`` 45 um, ``clknet_2_1__leaf_u_regs/kernel_clk[2]``
36 um, ``clknet_leaf_44`` 35 um, ``clknet_leaf_104`` 31 um), which the router routed again among
the signals. ``clknet_2_1__leaf_clk_smp_tree``, whose guide runs along Metal3,
keeps less than 32 um there (1.06 mm in the release build).

Routed timing of that ``5_2_route.odb`` (``flow/route_report.tcl``, mode func, extracted; setup
WNS / hold WNS in ns, setup TNS 0 everywhere), against the release build's detailed route:

.. code-block:: text

                   slow                         fast
                   release      407a26d         release      407a26d
   clk_cfg         1.644/0.351  1.682/0.356     6.343/0.105  6.348/0.105
   clk_cfg_o       7.556/0.167  7.551/0.162     8.083/0.040  8.082/0.037
   clk_core        0.635/0.062  0.638/0.079     1.562/-0.016 1.560/-0.005
   clk_core_o      4.470/0.506  4.464/0.511     4.934/0.150  4.932/0.152
   clk_smp         0.868/0.211  0.867/0.210     1.759/0.154  1.755/0.159

Setup and hold move by a few picoseconds; the hold miss at fast on ``clk_core``, which the ECO
rounds repair, is smaller. All wire is 1.0 mm shorter, with 1.4% more vias.

Not done
--------

- The clock report (skew and insertion by sink class) was not run on the new route, nor finish,
  the ECO stage or sign-off.
- The ECO route (``flow/eco_route.tcl``) took the wires off every net when the ECO rounds left
  any unrouted, and routed all of them together from the guides; it would have put the clock wire
  back on Metal2 and Metal3 as in the release build (90.2% after it). It was not changed or run
  in this section; the next one does it.

The ECO route, clock nets first
-------------------------------

Keeping the clock nets' wire through the ECO route and routing the signals around it was tried
first, on the trial build's ECO database (``7_eco2_shift_fast.odb``, routed by the earlier flow;
4 threads): the router stopped on wire that it read back with a short diagonal piece at an
off-grid pin (``[ERROR DRT-1010] Unsupported non-orthogonal wire ... on net sram_clock_4``, then
``... on net clk_cfg_o`` once the SRAM clock nets were routed again), and with the clock nets to
macro pins and ports routed again as well it went from 26,904 violations to 20,256 in two
iterations, against 7,741 and 1,321 for a route of every net; it was stopped.

The ECO route now runs ``flow/detail_route_clock.tcl`` first (``CLOCK_ROUTE_INPUT``,
``CLOCK_ROUTE_OUTPUT``): where a round took the wires off a net, it takes every wire off, clears
the pin accesses that the earlier routes stored, and routes the clock nets alone on Metal4 and
Metal5; ``flow/eco_route.tcl`` then routes the other nets in a session of its own. On the same
database the clock route crashed while writing its result (``Signal 11`` in
``dbITerm::setAccessPoint``, from ``drt::io::Writer::updateDbAccessPoints``) in the same session
as the wire removal and in a fresh session on a copy without wires; with the stored accesses
cleared it ran to 0 violations (2,210, 28, 13, 0). The signal route after it went from 7,049 to 0
violations, and two antenna rounds left one net over the ratio after each, so the route has four
rounds, the third and fourth with a ratio margin of 30%.

The third release build's figures are in the release record (``runs/release_1_2.rst``): 99.7% of the clock wire on Metal4 and Metal5 after the
detailed-route stage (``clock_layers_route.txt``) and 99.9% on the ECO database
(``flow/clock_layers.py``), with no router violation and no antenna violation after either ECO
route.
- The SRAM clock nets (0.16 mm) are routed with the signals; a clock-first route of them would
  need the pin reached on Metal2 outside the macro before the via stack. Not tried.
- The via-access options, non-default rules and a finer routing-cell grid were not tried
  (What the router offers, above).
