Release history
===============

The releases before 1.2.2, each with its commit and tag, what it contains and what stayed open.
The current release is described in the README.

A checkout of the repository's head builds release 1.2.2 alone. Each earlier release is built from
its own commit, with the scripts, configurations and views that the commit holds::

   git checkout v1.2.1 && make signoff && make release

and the same with ``v1.2``, ``v1.1``, ``v1.0.1`` or ``v1.0``. Release 1.1's ECO patches (``eco/*.patch``), its
sign-off configuration (``signoff/hinterland_lwr_1_1.toml``), its ECO stages
(``flow/eco_1_1_*.tcl``) and the ``eco-1.1`` targets exist only at v1.1; the paths and make
targets named in the sections below are those of the release's commit. The frozen figures of
each release are in its run record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - release
     - commit
     - tag
     - built from that commit by
   * - 1.2.1
     - 1aaa525
     - ``v1.2.1``
     - ``git checkout v1.2.1 && make signoff``, then ``make release`` (``runs/release_1_2_1.rst``)
   * - 1.2
     - 80c760e
     - ``v1.2``
     - ``git checkout v1.2 && make signoff``, then ``make release`` (``runs/release_1_2.rst``)
   * - 1.1
     - 525b0dd
     - ``v1.1``
     - ``git checkout v1.1 && make signoff``, then ``make release`` (``runs/release_1_1.rst``)
   * - 1.0.1
     - 9e65053
     - ``v1.0.1``
     - ``git checkout v1.0.1 && make signoff``, then ``make release``
       (``runs/release_1_0_1.rst``); ``make signoff`` at v1.1 also rebuilds 1.0.1's database
   * - 1.0
     - 0ebbe95
     - ``v1.0``
     - ``git checkout v1.0 && make signoff``, then ``make release`` (``runs/release_1_0.rst``)

Release 1.2.1
-------------

Release 1.2.1 is commit 1aaa525 (tag ``v1.2.1``; the views and reports of its release build are
a3600d5, the RTL change e7272a2) and is built from that commit: ``git checkout v1.2.1 && make
signoff``, then ``make release``. It is release 1.2 with one RTL change, laid out again from
synthesis with release 1.2's flow: ``STATUS.BUSY`` stays 1 through ``rst_core_n`` while a cut
record's offered beat or closing beat is still to be transferred, where release 1.2 read 0 in the
reset and 1 after it (design review R27; interface, Report port). Its run record is
``runs/release_1_2_1.rst``: ``make signoff`` gave ``SIGNOFF PASS hinterland_lwr: 30 passed`` with
every own check passing and ``make release`` ``SIGNOFF PASS hinterland_lwr: 31 passed``; 35.381
mW over the window of sustained records at typical, 612,313 um2 of cells, functional setup +0.925
/ +1.411 / +1.696 ns and hold +0.214 / +0.188 / +0.113 ns at slow / typical / fast. Two targets
of the design note stayed open: the weighted congestion at the end of global placement (1.0004)
and the aim that the worst setup path at slow be no stitch (the first stitch of chain 0, +0.925
ns, against +0.980 ns on the worst functional endpoint). Release 1.2.2 replaces it: release
1.2.1's GDS had four net pieces at SRAM inputs over the kit's antenna ratio on Metal2, which
sign-off's antenna check, reading the SRAMs' abstracts, did not see (design review R28).

- **Release 1.2.1 rebuilt.** A clean clone of 1aaa525 in the same folder as the release build
  (``/work/release13``), with an empty build folder and 8 threads, ran ``make eco`` for release
  1.2.2's work (the release's ECO GDS as the failing input of ``make antenna-gds``): the ECO
  database, DEF and netlist equal ``runs/stage_digests_release_1_2_1.txt``.

Release 1.2
-----------

Release 1.2 is commit 80c760e (tag ``v1.2``) and is built from that commit: ``git checkout v1.2
&& make signoff``, then ``make release``. It is release 1.1's function re-implemented for power:
clock gates on the register banks, ``sg13g2_buf_4`` leaf clock buffers, the eight SRAMs in two
rows, the scan chains stitched again after detailed placement, the clock nets routed first on
Metal4 and Metal5, shared tie cells and spare-cell clusters over the logic band. Its outline,
pins, register map, report format and cycle counts are release 1.1's. Its design note is
``doc/release_1_2.rst`` and its run record ``runs/release_1_2.rst``: the fourth release build
gave ``SIGNOFF PASS hinterland_lwr: 30 passed`` from ``make signoff`` with every own check
passing and ``SIGNOFF PASS hinterland_lwr: 31 passed`` from ``make release``; 35.456 mW over the
window of sustained records at typical (1.1: 44.226 mW), 612,498 um2 of cells, functional setup
+0.800 / +1.392 / +1.687 ns and hold +0.260 / +0.198 / +0.112 ns at slow / typical / fast. The
weighted congestion at the end of global placement, 1.0007 against below 1.0, stayed open after
three attempts. Release 1.2.1 replaced it: in 1.2, ``STATUS.BUSY`` read 0 while ``rst_core_n``
was in effect and 1 after it for a record cut on the report port (design review R27).

- **Release 1.2 on a second machine.** A clean build of 80c760e on a second machine of the same
  kind (an Intel Xeon at 2.0 GHz, 15 cores), with an empty build folder and 8 threads, gave
  ``SIGNOFF PASS hinterland_lwr: 30 passed`` from ``make signoff`` with every own check passing
  (147 minutes with the views stage) and ``SIGNOFF PASS hinterland_lwr: 31 passed`` from ``make
  release`` (26 minutes), with sign-off's figures equal to the release record's. Every database,
  netlist, DEF, Liberty model and the LEF equal ``runs/stage_digests_release_1_2.txt``; the GDS,
  SPEF, flat SDC and clock-report files, which carry a date, differ, and the GDS was not compared
  beyond its digest there. ``make signoff`` rewrote the date and commit line of the committed
  ``runs/clock_report_eco.txt``.

Release 1.1
-----------

Release 1.1 is commit 525b0dd (tag ``v1.1``) and is built from that commit:
``git checkout v1.1 && make signoff``, then ``make release``. Its report header beat carries the
correlation shift with which the record was computed in bits [6:2], where 1.0 and 1.0.1 send 0,
so that a record can be scaled downstream of the host bridge without a register read. Nothing
else at the ports or in the register map changes. It is a functional ECO on release 1.0.1's
routed database, and both releases are signed off from one clean build
(``runs/release_1_1.rst``): a fresh clone with an empty build folder ran ``make signoff``, with
``SIGNOFF PASS hinterland_lwr: 31 passed`` for release 1.0.1's configuration and ``SIGNOFF PASS
hinterland_lwr_1_1: 31 passed`` for 1.1's (94 minutes on 8 threads), and every own check on both
databases passed; ``make release`` then gave ``SIGNOFF PASS hinterland_lwr: 31 passed`` and
``SIGNOFF PASS hinterland_lwr_1_1: 32 passed`` (16 minutes).

What changed from 1.0.1, and why:

- **The change.** ``eco/rtl.patch`` adds the report unit's ``shift_i`` input from the ``SHIFT``
  register and puts it in the header. ``eco/model.patch`` and ``eco/tb.patch`` change the model,
  the cases and the bench to match. The frozen RTL, model, cases, bench, constraints and stage
  scripts of 1.0.1 stay as they are, and ``make`` still rebuilds 1.0.1's database with the
  digests of ``runs/stage_digests_release_1_0_1.txt``. ``make eco-1.1-source`` applies the
  patches to a copy under ``build/eco_1_1/src``. (Release 1.2 folds the patches into the sources,
  commit 6a49d8e.)
- **Why the field is right.** ``SHIFT`` can be written only while the ranger is stopped and idle,
  and ``STATUS.BUSY`` stays 1 from the accumulator's full bank to the record's last beat. In the
  one clk_core cycle after ``rst_cfg_n`` has set ``SHIFT`` to 8 and before its clk_core copy
  aborts the record, a header made then is discarded with the record (specification, Report;
  design review R17).
- **The ECO** (``make eco-1.1``, plan in ``doc/eco_1_1.rst``). The patched copy is synthesised.
  ``flow/eco_cones.py`` compares the two syntheses' register input functions on random patterns,
  finds exactly the plan's 20 registers (the report FIFO's header bits [6:2]), and takes their
  cones into the routed database. It reuses gates whose function a start net already computes
  and sweeps the dead ones. The new cells are legalised with every start cell locked, and only
  the nets without wires are routed; fill and GDS follow. The trials found three tool traps,
  each now handled in the stages: extraction re-stores wires that the router then rejects
  (DRT-1010), so the place stage writes its database before extraction; the global router's
  incremental mode left new nets unguided and open, so the global router runs in full and the
  route stage stops on any net left without wires (seen to stop once, with 12 open nets); and
  joining a repaired buffer tree at its root broke the fanout limit, so the place stage stops on
  a fanout over 8 (seen to stop at 11) (commit e534ad1).
- **ECO sign-off.** ``signoff/hinterland_lwr_1_1.toml`` includes the same locked limits, runs
  the patched bench, coverage and mutants on the patched RTL, and proves the ECO netlist against
  the patched synthesis (``equiv``) and RTL (``rtl``). Its ``[frozen]`` table keeps 1.0.1's
  ports, pins, pin order, outline, clock tree and placement, with the 35 removed cells excepted.
  Its goals are the plan's targets: 36 cells added, 35 removed, none resized or moved, and at
  most 160 nets rerouted, against 36, 35, 0, 0 and 152 measured.
- **Tests of the change.** Every header of every run is checked against the last ``SHIFT``
  written. ``stop_start`` runs records at ``SHIFT`` 0, 31 and 8, and ``reset_cfg`` cuts a record
  with ``rst_cfg_n`` alone and then checks that the next header carries 8. The 1.0.1 bench fails
  on the patched RTL (``header a500001c is malformed``), and the new checks fail on scratch RTL
  with a wrong field (``doc/verification.rst``, Release 1.1).
- **Views.** 1.1's LEF and Liberty models are committed in ``views/1.1/``, beside 1.0.1's in
  ``views/``. The LEF is byte for byte 1.0.1's, and the models differ by less than 1 ps. Each
  configuration's ``rebuilt`` check compares its own (Release 1.1's views for the chip, below).
- **Release 1.0.1 on a second machine.** A clean build of 9e65053 on a second machine of the
  same kind (an Intel Xeon, where 1.0.1 was built on an AMD EPYC) gave ``SIGNOFF PASS
  hinterland_lwr: 30 passed`` with ``lock`` and ``rebuilt`` 7 of 7 and every own check passing.
  Every database, netlist, DEF, Liberty model and the LEF equal
  ``runs/stage_digests_release_1_0_1.txt``. Only the GDS, SPEF, flat SDC and clock-report files
  differ, the files that carry a date; the GDS was not compared beyond its digest, and ``make
  release`` was not run there.

What 1.1 contains
~~~~~~~~~~~~~~~~~

Paths and targets as at commit 525b0dd.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - part
     - where
     - made by
   * - release 1.0.1's RTL, bench, model, cases, constraints and stage scripts
     - as in 1.0.1
     - unchanged
   * - the change to RTL, model and bench
     - ``eco/*.patch``
     - hand-written; ``make eco-1.1-source`` applies them to a copy
   * - ECO stages
     - ``flow/eco_cones.py``, ``flow/eco_1_1_*.tcl``, ``Makefile`` (``eco-1.1``)
     - ``make eco-1.1`` on 1.0.1's ECO database
   * - abstract LEF, Liberty models of both modes at slow, typical and fast
     - ``views/1.1/`` (committed, generated)
     - ``make eco-1.1-views``, checked by ``make eco-1.1-views-check`` and by sign-off's
       ``rebuilt``
   * - GDS, netlist, SPEF and flat SDC per corner, clock-tree report
     - ``build/eco_1_1/views/`` (not committed)
     - ``make eco-1.1-views``
   * - stage digests of both releases
     - ``runs/stage_digests_release_1_1.txt``
     - ``make digests``
   * - sign-off configurations
     - ``signoff/hinterland_lwr.toml`` (1.0.1), ``signoff/hinterland_lwr_1_1.toml`` (1.1)
     - ``make signoff``, ``make release``

Closed and open
~~~~~~~~~~~~~~~

Nothing stood in a pending list. The margins of 1.1 are those of 1.0.1: hold in functional mode
at the fast corner, +0.068 ns at an SRAM data input (an estimate: the kit's fast SRAM models are
at -55 C), and setup at the slow corner, +0.225 ns on a scan stitch into clk_core. The new path
from the ``SHIFT`` register to the header bits has setup +6.412 ns at slow and hold +0.549 ns at
fast (``runs/timing_eco_1_1_new_path.txt``).

Open, with their reasons:

- Setup at the slow corner is +0.225 ns, on scan stitches of up to 1,061 um whose order comes
  from ``execute_dft_plan``. The worst functional endpoint has +0.366 ns in 1.1 and +0.382 ns in
  1.0.1 (``runs/timing_functional_eco_1_1.txt``, ``runs/timing_functional_eco.txt``): the same
  deconvolver endpoint, 16 ps less after the ECO's route: 3 ps of launch clock and 12 ps on two
  gate stages of the path (``u_deconvolver/_46519_``, ``_46530_``). The router's rework of
  neighbouring nets is the likely cause; it was not confirmed. The ECO repairs no setup.
- Five mutants survive the bench in sign-off's runs of both releases (27 of 30 and 18 of 20
  caught, the same survivors). None lies in the header logic. ``make bench-probes`` catches
  three; the other two are redundant terms (``doc/verification.rst``). Other seeds left two
  survivors in the report unit's older control logic, which were not worked on.
- 54% of the routed clock wire lies on Metal2 and Metal3, because the global router gives the
  clock layer range only to non-leaf clock nets (``runs/clock_layers.rst``). The fix changes the
  layout and waits for the next implementation release.
- The clock plan's design figures are exceeded at the slow corner while the limits hold.
- The Liberty models are nominal: ``write_timing_model`` leaves out the block's 5% derates and
  clock uncertainty (``doc/integration.rst``, Hand-off views).
- The tree stage's SRAM clock trials' 0.04 ns estimate difference was not explained.
- The ECO's ``nets_rerouted`` bound was raised from 124 to 160 before the release run, because
  the first figure came from a faulty trial (``doc/eco_1_1.rst``, ECO targets).
- The hold stage's delay-cell insertion has never run, since no changed path came near its
  margin.

Targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the release 1.1 build (fresh clone of 525b0dd, empty build folder;
``runs/release_1_1.rst``), measured on the ECO database of 1.1 by its sign-off configuration,
unless the row says otherwise. In the same build, release 1.0.1's configuration gave the figures
of ``runs/release_1_0_1.rst`` on 1.0.1's database, whose stage outputs equal 1.0's, so the rows
taken from the release 1.0 build (``runs/release_1_0.rst``) hold for it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - target
     - limit
     - measured
     - run
   * - bench on the RTL, 12 runs
     - all pass
     - all pass, and all pass on the synthesised and routed netlists
     - release 1.1 whole run (``make signoff``), both configurations
   * - record interval, sustained
     - 16,368 clk_core cycles or less
     - 16,368
     - bench ``workload``, same run
   * - record start to first chip
     - 4 cycles or less
     - 2
     - bench ``phases``, same run
   * - start latency spread over the four counter phases
     - 0
     - 0
     - bench ``phases``, same run
   * - deconvolver depth
     - 40 cycles or less
     - 28
     - bench, ``DECONV_DEPTH``, same run (exactly 28 at 5 taps, checked from commit 95bed91)
   * - resets from random power-up states
     - every register at its reset value
     - 8 of 8 runs pass on each release's RTL (80 of 80 for seeds 1 to 40, at 8acaf7b)
     - ``make reset-random`` in the release 1.1 ``make signoff``
   * - line and branch coverage
     - 90% each
     - 98.7% lines, 97.9% branches
     - release 1.1 whole run
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20 in both runs of both configurations; survivors in
       ``doc/verification.rst``
     - release 1.1 whole and release runs
   * - cell count (estimate)
     - about 32,000
     - 33,056 logic cells (38,904 with ABC's buffers and ties); 1.0.1: 33,058 (38,907)
     - patched synthesis in the release 1.1 run; ``runs/cell_counts.txt`` for 1.0.1
   * - cell ceiling
     - 64,000
     - 38,904
     - same synthesis
   * - setup at placement, slow corner, ideal clocks
     - within 5% of each period
     - clk_smp +0.165 ns, clk_core +0.456 ns, clk_cfg +4.639 ns
     - ``make report`` on the release 1.0 build (``runs/timing_place_*.txt`` of that commit);
       1.1 keeps 1.0.1's placement
   * - setup and hold after routing, both modes, slow, typical and fast with OCV
     - no negative slack
     - func: setup +0.225 / +1.019 / +1.434 ns, hold +0.161 / +0.099 / +0.068 ns (slow /
       typical / fast); shift: setup +4.497 / +4.690 / +4.806 ns, hold +0.305 / +0.166 / +0.081
       ns; the same as 1.0.1
     - release 1.1 whole run; the flow's figures (``runs/timing_eco_1_1_*.txt``) agree
   * - the new path from ``SHIFT`` to the header bits
     - no negative slack
     - setup +6.412 ns slow, hold +0.549 ns fast; into the 20 changed registers +5.060 ns and
       +0.250 ns
     - ``make eco-1.1-new-path`` (``runs/timing_eco_1_1_new_path.txt``), on an ECO database
       equal to the release build's
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - no pin over; slew 0.528 of 0.595 ns, capacitance 54.0 of 64 fF, fanout 8 of 8 (slow)
     - release 1.1 whole run
   * - insertion from the clk_smp pin, slow
     - 2.7 ns (clk_smp sinks), 3.0 ns (divided)
     - 2.43 ns and 2.88 ns (typical 1.58 and 1.87), as in 1.0.1
     - ``make clock-report CLOCK_STAGE=eco_1_1`` in the release 1.1 ``make signoff``
       (``runs/clock_report_eco_1_1.txt``)
   * - skew within each domain
     - 0.6 ns or less
     - 0.46 ns (clk_core, slow)
     - same report
   * - cross-domain arrival difference
     - 0.6 ns or less
     - 0.38 ns (slow), over 6,390 register pairs of functional data pins; clk_cfg to clk_core
       has 5,821, 20 more than 1.0.1, the new path's pairs
     - same report
   * - SRAM clock pins ahead of their registers (plan)
     - 0.1 to 0.3 ns at slow
     - 0.12 to 0.20 ns
     - same report
   * - outline (goals of the limits)
     - die area at most 3,792,577 um2; width / height 1.49 to 1.51
     - die 2,383.20 x 1,591.38 um (3,792,577 um2), ratio 1.498; core 2,363.04 x 1,568.70 um
     - release 1.1 whole run, ``goals``
   * - utilization
     - 56% at synthesis (outline set at freeze)
     - 56.0% at synthesis, 58.9% placed, 60.9% after the ECO stages
     - ``make utilization`` at freeze; ``make report`` on the release 1.0 build; release 1.1
       whole run
   * - layers
     - Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
     - signals and clocks on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1, nothing on
       TopMetal2; the clock nets are 1.0.1's (136 mm of wire: 54% on Metal2 and Metal3)
     - release 1.1 whole run; clock wire by layer read from the release 1.0 ECO DEF
   * - static IR drop
     - 3% or less per rail
     - 0.092% VDD (1.11 mV), 0.088% VSS, fed at the chip grid's crossings
     - release 1.1 whole run
   * - DRC and LVS
     - no marker
     - 0 DRC markers of 862 rules (density not checked; SRAMs as black boxes); LVS clean
     - release 1.1 whole run
   * - power, workload run, typical
     - reported
     - 31.4 mW
     - release 1.1 whole run
   * - hand-off views
     - read back
     - LEF check and six model checks pass for each release
     - ``make views`` and ``make eco-1.1-views`` in the release 1.1 ``make signoff``
   * - ECO cells added, removed, resized, moved (plan)
     - 36, 35, 0, 0 at most
     - 36, 35, 0, 0
     - release 1.1 whole run, ``frozen`` and ``goals``
   * - ECO nets rerouted (plan)
     - 160 at most
     - 152
     - same

Release 1.1's views for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Moved here from the integration notes, which now describe release 1.2. A chip that takes release
1.1 takes its views in place of 1.0.1's:

- ``views/1.1/``: the abstract LEF, which is byte for byte the LEF of 1.0.1, and the Liberty
  models of both modes at slow, typical and fast. The models differ from 1.0.1's by less than
  1 ps in their arcs, from the rerouted nets. The LEF stays at the repository's head as the
  reference of ``make lef-pins``.
- ``build/eco_1_1/views/`` of a build of v1.1 (``make eco-1.1-views``): GDS, netlist, SPEF and
  flat SDC per corner, and the clock-tree report, all from the ECO database
  ``build/eco_1_1/final/hinterland_lwr.odb``.

The constraints (``constraints/func.sdc``, ``constraints/shift.sdc``) are unchanged from 1.0.1.
The new path from the clk_cfg ``SHIFT`` register to the clk_core FIFO header bits is timed like
every path between the domains, as a synchronous single-cycle path, and needs nothing from the
chip. The integration notes' figures of release 1.0 hold for release 1.1 except where the release
1.1 run record (``runs/release_1_1.rst``) gives others. In the release 1.1 build the new path has
+6.412 ns of setup slack at slow and +0.549 ns of hold slack at fast
(``runs/timing_eco_1_1_new_path.txt``). The clock report counts 20 more clk_cfg to clk_core
register pairs (5,821), and its figures are unchanged. The worst functional endpoint in clk_core
has +0.366 ns at slow, 16 ps less than in 1.0.1 (``runs/timing_functional_eco_1_1.txt``). The
block's worst setup and hold slacks are those of 1.0.1 in every mode and corner.

Release 1.0.1
-------------

Release 1.0.1 is commit 9e65053 (tag ``v1.0.1``) and is built from that commit:
``git checkout v1.0.1 && make signoff``, then ``make release``. It is signed off from one clean
build: a fresh clone with an empty build folder ran ``make signoff`` (82 minutes on 8 threads),
which ended ``SIGNOFF PASS hinterland_lwr: 30 passed`` with every own check passing, and ``make
release`` (14 minutes), which ended ``SIGNOFF PASS hinterland_lwr: 31 passed``
(``runs/release_1_0_1.rst``). The RTL is release 1.0's (8acaf7b), and every stage output equals
release 1.0's, so release 1.0's layout and the committed views in ``views/`` are unchanged. The
stage digest table is ``runs/stage_digests_release_1_0_1.txt``.

What changed from 1.0, and why:

- **The build repeats across machines.** A clean build of release 1.0 on a second machine of
  this kind failed ``rebuilt``, because its tree database differed. The tree stage placed the
  two clock-phase counter registers in the order of their database handles, which spell heap
  addresses and move with the environment and paths. They are now placed in name order
  (1f2ac9c). A rebuild of 1f2ac9c in another folder with a larger environment, and the release
  build, both equal release 1.0 stage by stage (``runs/rebuild_1_0_1.rst``). Make records the
  MD5 of every stage's outputs (``make digests``).
- **make signoff reports everything.** It runs sign-off, the views checks, the clock report, the
  four-state check, ``make reset-random``, ``make bench-probes``, the scan flush, ``make
  functional-paths`` and the digest table whatever each gives, and fails at the end if any
  failed.
- **Bench.** A new ``shift`` run checks the forwarded clocks in shift mode, and
  ``DECONV_DEPTH`` is checked exactly. ``make bench-probes`` catches three of the surviving
  mutants by hand-applied mutation (``doc/verification.rst``). Sign-off's counts are unchanged
  (27 of 30, 18 of 20), because its bench may not reach inside the block.
- **Leaving shift mode.** The first release attempt (a fresh clone of 4f33c7e) failed
  ``gatesim``: the ``shift`` run failed on the routed netlist 5 ns after ``scan_mode`` fell.
  Shift mode holds the resets inactive and the chains load the reset synchronisers too, so each
  reset takes effect only by the second edge of its clock after the exit, or at once away from
  an edge, and the bench started its monitors right after the exit. The specification (Test
  mode) and the integration notes now say how shift mode is left, and the bench counts the
  resets from the exit (9e65053).
- **Records from the 1.0 layout.** Functional-endpoint margin: clk_core +0.382 ns, against the
  +0.225 ns scan stitch (``runs/timing_functional_eco.txt``, ``doc/integration.rst``). Clock
  wire on Metal2 and Metal3: the global router gives the clock layer range only to non-leaf
  clock nets (``runs/clock_layers.rst``). Placement congestion lies between the inner SRAMs
  (``runs/congestion.rst``). ``runs/clock_report_cts.txt`` and ``runs/clock_report_route.txt``
  are regenerated from the rebuild.

What 1.0.1 contains
~~~~~~~~~~~~~~~~~~~

Paths and targets as at commit 9e65053.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - part
     - where
     - made by
   * - RTL
     - ``rtl/``, ``design.json``; commit 8acaf7b (f04b2e3 with the reset fix of design review
       R16)
     - hand-written
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/environment.sdc``
     - hand-written
   * - flow
     - ``Makefile``, ``flow/`` (stage scripts as of 1f2ac9c)
     - ``make`` from synthesis to the ECO stage
   * - abstract LEF, Liberty models of both modes at slow, typical and fast
     - ``views/`` (committed, generated; equal to release 1.0's)
     - ``make views``, checked by ``make views-check`` and by sign-off's ``rebuilt``
   * - GDS, netlist, SPEF and flat SDC per corner, clock-tree report
     - ``build/flow/views/`` (not committed)
     - ``make views``
   * - stage digests
     - ``runs/stage_digests_release_1_0_1.txt``
     - ``make digests``
   * - sign-off configuration and locked limits
     - ``signoff/``
     - sign-off runs ``make signoff``, ``make release``

Closed and open
~~~~~~~~~~~~~~~

1.0.1's open items are those of 1.1 above, less the change itself, the ECO's own items and the
second-machine build, which has since been run.

Release 1.0
-----------

Release 1.0 is commit 0ebbe95 (tag ``v1.0``): RTL of 8acaf7b, the flow's stage scripts of 3833ae0
and the hand-off views in ``views/``. It is built from that commit: ``git checkout v1.0 && make
signoff``, then ``make release``. From one clean build, ``make signoff`` ended ``SIGNOFF PASS
hinterland_lwr: 30 passed`` and ``make release`` ``SIGNOFF PASS hinterland_lwr: 31 passed``
(``runs/release_1_0.rst``). Its views were signed off on the machine that built it; release 1.0.1
makes the build repeat elsewhere with the same result. Closed in 1.0: the flow's timing
correlates with sign-off's (``runs/correlation.rst``); ``make views`` writes and reads back the
hand-off views; the reset and access tests of the requirements found that two clock gates stayed
closed during the record reset (design review R16), fixed in the RTL; ``runs/runs.csv`` records
every run that decided something.
