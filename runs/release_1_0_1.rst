Release 1.0.1
=============

Release 1.0.1 is commit 9e65053. Its RTL is release 1.0's (8acaf7b), its flow's stage scripts
are those of 1f2ac9c, which places the tree's phase-counter registers in name order so that the
build repeats across machines (``runs/rebuild_1_0_1.rst``), and its bench has the ``shift``
run with the fix below. Every stage output equals release 1.0's, so the layout and the committed
views are release 1.0's.

The run
-------

On 24 December 2026, on 8 threads and with no other run on the machine:

1. ``git clone`` of commit 9e65053 into a new folder, whose ``build`` links to a new, empty
   folder.
2. ``make signoff``: the flow from synthesis to the checked views, the whole sign-off run with
   ``--record``, and every own check.
3. ``make release``: ``signoff run signoff/hinterland_lwr.toml -j 8 --release --out
   build/signoff/release``, then the digest table.

Times as the driver script wrote them (UTC):

.. code-block:: text

   clone 9e65053 at 15:14:57, empty build folder /var/cache/hinterland-lwr/rel101b_build, env 1352 bytes
   make signoff exit 0, 82 min, ended 16:37:26
   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record
   signoff: the sign-off run and all own checks passed
   make release exit 0, 14 min, ended 16:51:43
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

``make signoff``, the sign-off lines as printed (notes left out):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in /var/cache/hinterland-lwr/rel101b_build/signoff/hinterland_lwr
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  placement    3 of 3 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  corners      12 of 12 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  sdc          21 of 21 items passed, 230 s
   PASS  power        3 of 3 items passed, 529 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  macros       15 of 15 items passed, 697 s
   PASS  gatesim      24 of 24 items passed, 720 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  lvs          12 of 12 items passed, 817 s
   PASS  rtl          7 of 7 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1608 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record

``make release``, the sign-off lines as printed (notes left out):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in /var/cache/hinterland-lwr/rel101b_build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  corners      12 of 12 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 198 s
   PASS  sdc          21 of 21 items passed, 200 s
   PASS  power        3 of 3 items passed, 422 s
   PASS  routing      6 of 6 items passed, 482 s
   PASS  macros       15 of 15 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 692 s
   PASS  drc          3 of 3 items passed, 728 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  lvs          12 of 12 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

The project's own checks in ``make signoff``, as printed (the four-state check's per-phase lines
and the probes' per-run lines left out):

.. code-block:: text

   LEF CHECK: PASS (35 west pins, 118 east pins, 31 VDD and 32 VSS shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures)
   MODEL CHECK func slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func fast: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift fast: PASS (278 slacks compared, 0 failures)
   CLOCK REPORT slow: PASS
   CLOCK REPORT typ: PASS
   CLOCK REPORT fast: PASS
   clock report: PASS at every corner
   XCHECK PASS phase 0: 1223 samples of the control outputs and reg_rdata_o in 611 clk_smp cycles; RUN acknowledged after 2 clk_cfg cycles, first chip 2 clk_core cycles later
   XCHECK PASS phase 1: 1229 samples of the control outputs and reg_rdata_o in 614 clk_smp cycles; RUN acknowledged after 2 clk_cfg cycles, first chip 2 clk_core cycles later
   XCHECK PASS phase 2: 1227 samples of the control outputs and reg_rdata_o in 613 clk_smp cycles; RUN acknowledged after 2 clk_cfg cycles, first chip 2 clk_core cycles later
   XCHECK PASS phase 3: 1225 samples of the control outputs and reg_rdata_o in 612 clk_smp cycles; RUN acknowledged after 2 clk_cfg cycles, first chip 2 clk_core cycles later
   XCHECK PASS all four phase counter start values (0.1 s)
   RESET PASS 8 random power-up states, each followed by 16 resets from random running states (27 s, 22 s to build)
   PROBES PASS 12 runs, 13 clock gates, 8 SRAMs (29 s, 25 s to build)
   SCAN PASS 8 chains of 422 422 422 422 422 422 422 420 flops shift a 486-bit pattern (34 s, 34 s to build)
   stage digests: 58 outputs of 39 stages in build/flow/stage_digests.txt
   signoff: the sign-off run and all own checks passed

The digests
-----------

``runs/stage_digests_release_1_0_1.txt`` is this build's table (``make digests``). Against the
rebuild of 1f2ac9c (``runs/stage_digests_rebuild_1f2ac9c.txt``), every stage database,
netlist, DEF, Liberty model and the LEF are equal: synthesis a4bb5e537f96, tree ee80f70f9119,
ECO database d58c5605aaae. The outputs that differ carry the time of their writing: the two GDS
files, the three SPEF files, the six flat SDC files (a date line) and the clock report (its date
and commit line). Sign-off's ``rebuilt`` check found the six Liberty models and the LEF equal to
the committed ``views/``, so none was recommitted.

The first attempt
-----------------

A fresh clone of 4f33c7e, run the same way from 11:47 UTC, ended ``make signoff`` with
``SIGNOFF FAIL hinterland_lwr (not signed off): 29 passed; failed: gatesim``, and ``make
release`` the same. Its stage digests equal the ones above. The bench's new ``shift`` run failed
on the routed netlist in two of its four draws, 5 ns after ``scan_mode`` fell:

.. code-block:: text

   run.test=shift.seed3.log: BENCH FAIL at 1325.0 ns: seq_chip_o changed away from a clk_core_o rising edge
   run.test=shift.ones.log:  BENCH FAIL at 1325.0 ns: register port outputs not 0 while rst_cfg_n is in effect

Shift mode holds both synchronised resets inactive, and on the netlist the chains load every
register, the reset synchronisers too. At the exit a synchroniser that holds 0 asserts its reset
at once, away from a clock edge, and one that holds 1 asserts it at the second edge of its clock.
The bench started its monitors right after the exit. The specification (Test mode) now says that
the resets count from the fall of ``scan_mode``, and the bench starts its monitors once they
have been in effect from there for their minimum length (9e65053; doc/verification.rst). On the
routed netlist of the 4f33c7e build, ``signoff run --only gatesim`` then passed 24 of 24 items,
and the mutant counts stayed at 27 of 30 and 18 of 20.

Figures
-------

The same as release 1.0's, from this run's sign-off report:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.0.1 (``make signoff``)
   * - setup, func, slow / typical / fast
     - +0.225 / +1.019 / +1.434 ns
   * - hold, func, slow / typical / fast
     - +0.161 / +0.099 / +0.068 ns
   * - setup and hold, shift, slow / typical / fast
     - +4.497 / +4.690 / +4.806 ns; +0.305 / +0.166 / +0.081 ns
   * - cell area, utilization
     - 639,055 um2, 60.9%
   * - wire, vias, router violations
     - 2,105,533 um, 250,984, 0
   * - power, workload, typical
     - 31.39 mW
   * - static IR drop
     - 0.092% VDD, 0.088% VSS
   * - DRC, LVS
     - 0 markers of 862 rules; clean
   * - coverage, mutants
     - 98.73% lines, 97.87% branches; 27 of 30, 18 of 20

Not run: a build of 9e65053 on a second machine. The rebuild of 1f2ac9c, whose stage outputs
these equal, was made on this machine with a larger environment and in another folder.
