Release 1.1
===========

Release 1.1 is commit 525b0dd. It adds the correlation shift to bits [6:2] of the report header
beat as a functional ECO on release 1.0.1's routed database (plan and targets in
``doc/eco_1_1.rst``). Release 1.0.1's RTL, bench, model, cases, constraints and stage scripts are
unchanged, and the build makes both releases: 1.0.1's database by the frozen stages, and 1.1's
by the ECO stages on it.

The run
-------

On 24 and 25 December 2026, on 8 threads, with the two sign-off runs side by side at 7 threads
each. A CI run on another clone overlapped the first five minutes of the flow.

1. ``git clone`` of commit 525b0dd into a new folder, whose ``build`` links to a new, empty
   folder.
2. ``make signoff``: the flow to release 1.0.1's checked views, the ECO stages and 1.1's checked
   views, the whole sign-off run of both configurations (1.1's with ``--record``), and every own
   check on both databases.
3. ``make release``: both configurations with ``--release``, then the digest table.

Times as the driver script wrote them (UTC):

.. code-block:: text

   clone 525b0dd at 22:21:42, empty build folder /var/cache/hinterland-lwr/rel11_build, env 1350 bytes
   make signoff exit 0, 94 min, ended 23:56:37
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hinterland_lwr_1_1: 31 passed; not applicable: levels, faults, record
   signoff: both sign-off runs and all own checks passed
   make release exit 0, 16 min, ended 00:12:51
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hinterland_lwr_1_1: 32 passed; not applicable: levels, faults

Release 1.0.1's configuration (``signoff/hinterland_lwr.toml``) in ``make signoff``, the summary
lines as printed:

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in build/signoff/hinterland_lwr
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

Release 1.1's configuration (``signoff/hinterland_lwr_1_1.toml``) in ``make signoff``, the
sign-off lines as printed (notes left out):

.. code-block:: text

   signoff 1.6d: hinterland_lwr_1_1 (block, ihp-sg13g2); logs in build/signoff/hinterland_lwr_1_1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  crossings    4 of 4 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  corners      12 of 12 items passed, 141 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  frozen       7 of 7 items passed, 167 s
   PASS  constrained  19 of 19 items passed, 219 s
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  sdc          21 of 21 items passed, 223 s
   PASS  power        3 of 3 items passed, 454 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  macros       15 of 15 items passed, 581 s
   PASS  lvs          12 of 12 items passed, 639 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1459 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hinterland_lwr_1_1: 31 passed; not applicable: levels, faults, record

``make release``, the lines of both configurations that differ from the whole run's (the
release run ran 590 of the deck's rules, without the kit's extra ones, as it does for a design of
over 10,000 cells):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in build/signoff/release
   PASS  drc          3 of 3 items passed, 735 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults
   signoff 1.6d: hinterland_lwr_1_1 (block, ihp-sg13g2); logs in build/signoff/release_1_1
   PASS  frozen       7 of 7 items passed, 171 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hinterland_lwr_1_1: 32 passed; not applicable: levels, faults

The project's own checks in ``make signoff``, as printed for both databases (the four-state
check's per-phase lines and the probes' per-run lines left out):

.. code-block:: text

   LEF CHECK: PASS (35 west pins, 118 east pins, 31 VDD and 32 VSS shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures)
   MODEL CHECK func slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func fast: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift fast: PASS (278 slacks compared, 0 failures)
   clock report: PASS at every corner
   XCHECK design design.json
   XCHECK PASS all four phase counter start values (0.1 s)
   RESET design design.json
   RESET PASS 8 random power-up states, each followed by 16 resets from random running states (28 s, 24 s to build)
   PROBES design design.json
   PROBES PASS 12 runs, 13 clock gates, 8 SRAMs (30 s, 26 s to build)
   SCAN PASS 8 chains of 422 422 422 422 422 422 422 420 flops shift a 486-bit pattern (29 s, 29 s to build)
   functional paths, clk_core 0.225 0.382 1 u_deconvolver/forward_high_sum[25]$_DFF_P_/D
   LEF CHECK: PASS (35 west pins, 118 east pins, 31 VDD and 32 VSS shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 failures)
   MODEL CHECK func slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift slow: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift typ: PASS (278 slacks compared, 0 failures)
   MODEL CHECK func fast: PASS (278 slacks compared, 0 failures)
   MODEL CHECK shift fast: PASS (278 slacks compared, 0 failures)
   clock report: PASS at every corner
   XCHECK design build/eco_1_1/src/design.json
   XCHECK PASS all four phase counter start values (0.1 s)
   RESET design build/eco_1_1/src/design.json
   RESET PASS 8 random power-up states, each followed by 16 resets from random running states (38 s, 30 s to build)
   PROBES design build/eco_1_1/src/design.json
   PROBES PASS 12 runs, 13 clock gates, 8 SRAMs (31 s, 27 s to build)
   SCAN PASS 8 chains of 422 422 422 422 422 422 422 420 flops shift a 486-bit pattern (31 s, 31 s to build)
   functional paths, clk_core 0.225 0.366 1 u_deconvolver/forward_high_sum[25]$_DFF_P_/D
   stage digests: 99 outputs of 62 stages in build/flow/stage_digests.txt
   signoff: both sign-off runs and all own checks passed

The ECO against its targets and against 1.0.1
---------------------------------------------

Sign-off's figures of the two configurations in the same build. Timing is at the slow, typical
and fast corners, with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - ECO target
   * - setup slack, func, slow / typ / fast (ns)
     - +0.225 / +1.019 / +1.434
     - +0.225 / +1.019 / +1.434
     - no negative slack
   * - hold slack, func, slow / typ / fast (ns)
     - +0.161 / +0.099 / +0.068
     - +0.161 / +0.099 / +0.068
     - no negative slack
   * - setup slack, shift, slow / typ / fast (ns)
     - +4.497 / +4.690 / +4.806
     - +4.497 / +4.690 / +4.806
     - no negative slack
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.305 / +0.166 / +0.081
     - +0.305 / +0.166 / +0.081
     - no negative slack
   * - cells added / removed / resized / moved
     - n/a
     - 36 / 35 / 0 / 0
     - 36 / 35 / 0 / 0 at most
   * - nets rerouted
     - n/a
     - 152
     - 160 at most
   * - placed cells
     - 43234
     - 43235
     - 
   * - cell area (um2)
     - 639,055
     - 639,110
     - 
   * - wire length (um)
     - 2,105,533
     - 2,113,093
     - 
   * - power, workload, typical (mW)
     - 31.39
     - 31.39
     - 
   * - static IR drop, VDD (%)
     - 0.0923
     - 0.0923
     - 3 at most
   * - DRC markers
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - lines / branches covered (%)
     - 98.73 / 97.87
     - 98.73 / 97.87
     - 90 / 90
   * - mutants caught, all / control (%)
     - 90 / 90
     - 90 / 90
     - 
   * - synthesised cells
     - 38907
     - 38904
     - 
   * - LVS
     - clean
     - clean
     - clean
   * - worst functional endpoint, clk_core, slow (ns)
     - +0.382
     - +0.366
     - no negative slack

The new path, from the clk_cfg ``SHIFT`` register to the clk_core FIFO header bits, was measured
by ``make eco-1.1-new-path`` on the ECO database of the trial build, whose MD5 (686eaac6) equals
the release build's. It uses the flow's extraction, which gives sign-off's slack to 0.1 ps on one
database (``runs/correlation.rst``):

.. code-block:: text

   Routed database, functional mode, corner slow, extracted parasitics
   changed registers' data inputs, max: slack 5.060 ns from u_report/header_pipe_q[2]$_DFF_PN0_/Q
   from the SHIFT register, max: slack 6.412 ns
   changed registers' data inputs, min: slack 0.683 ns from u_report/fifo_data_q[3][2]$_DFFE_PP_/Q
   from the SHIFT register, min: slack 1.667 ns
   Routed database, functional mode, corner fast, extracted parasitics
   changed registers' data inputs, max: slack 7.994 ns from u_report/header_pipe_q[2]$_DFF_PN0_/Q
   from the SHIFT register, max: slack 8.547 ns
   changed registers' data inputs, min: slack 0.250 ns from u_report/fifo_data_q[3][2]$_DFFE_PP_/Q
   from the SHIFT register, min: slack 0.549 ns

ECO stage lines from the release build's logs:

.. code-block:: text

   eco11_source: done in 1 s
   eco11_synth: done in 30 s
   eco11_cones: done in 3 s
   eco11_place: done in 23 s
   eco11_hold: done in 20 s
   eco11_route: done in 198 s
   eco11_gds: done in 6 s
   eco11_report_func: done in 69 s
   eco11_report_shift: done in 63 s
   changed registers 20
   cells added 36
   cells removed 35
   changed registers' data inputs, max: slack 5.042 ns from u_report/header_pipe_q[2]$_DFF_PN0_/Q
   from the SHIFT register, max: slack 6.496 ns
   changed registers' data inputs, min: slack 0.247 ns from u_report/fifo_data_q[3][2]$_DFFE_PP_/Q
   from the SHIFT register, min: slack 0.606 ns
   data inputs for a delay cell: 0
   eco11_views_func_slow: done in 24 s
   eco11_views_shift_slow: done in 15 s
   eco11_views_func_typ: done in 21 s
   eco11_views_shift_typ: done in 14 s
   eco11_views_func_fast: done in 25 s
   eco11_views_shift_fast: done in 14 s
   eco11_views_clock_report: done in 73 s
   eco11_views_check_lef: done in 0 s
   eco11_views_check_func_slow: done in 16 s
   eco11_views_check_shift_slow: done in 16 s
   eco11_views_check_func_typ: done in 17 s
   eco11_views_check_shift_typ: done in 17 s
   eco11_views_check_func_fast: done in 17 s
   eco11_views_check_shift_fast: done in 14 s
   9_eco11_place.log: [INFO FLW-0112] 91 nets changed and lost their wires
   9_eco11_place.log: [INFO GRT-0018] Total wirelength: 16070 um
   9_eco11_route.log: [INFO FLW-0117] 0 hold delay cells
   9_eco11_route.log: [INFO FLW-0115] 91 signal nets without wires before the ECO route
   9_eco11_route.log: [INFO DRT-0199]   Number of violations = 0.
   9_eco11_route.log: [INFO DRT-0198] Complete detail routing.
   9_eco11_route.log: [INFO ANT-0002] Found 0 net violations.
   9_eco11_route.log: [INFO ANT-0002] Found 0 net violations.

What failed on the way
----------------------

Each failure was in a trial on the release 1.0.1 build folder, before the release run.

- The cone transfer first compared the two syntheses by structure. ABC had restructured the whole
  report unit, so 131 registers appeared changed. The script now compares input functions on
  256 random patterns, and finds exactly the plan's 20 registers.
- The first incremental detailed route stopped with DRT-1010 ("Unsupported non-orthogonal
  wire") on 41 unchanged nets, and on 35 others when those were routed again. The start
  database had none. The place and hold stages had extracted parasitics and then written their
  databases, and extraction re-stores the wires in a form that the router misreads. The place
  stage now writes its database before it extracts, and the hold stage writes none.
- The first complete trial's sign-off failed ``routing`` and ``lvs`` on 37 open nets, and
  ``parasitics`` on the same nets. The incremental global route had given the new nets no guides,
  so the detailed router left them unrouted without a message. The global router now runs in
  full, which guides only the nets without wires (3 s). The route stage now fails on any signal
  net without wires, and it failed once with 12.
- The same trial failed ``electrical`` on fanout: the new gates joined the FIFO write-enable
  decodes at the root of their buffer trees (16 against 8). Joining the tree's nets with room left
  9 on four pins, because the decode trees were full. The cone script now remakes a gate whose
  tree has no room (one ``nor3``), and the place stage checks fanout.
- The corrected trial's sign-off (``build/signoff/eco11_trial3`` of that folder) passed 30 checks
  and failed ``goals`` on ``nets_rerouted``, 152 against the plan's 124. That bound had been set
  from a trial with 37 open nets. It was raised to 160 before the release run, which was then
  started again from a fresh clone (doc/eco_1_1.rst, ECO targets). A first release run of
  e534ad1, which still had the bound of 124, was stopped 32 minutes in, during release 1.0.1's
  ECO rounds.

Not checked
-----------

- The hold stage's delay-cell insertion has never run, because no changed data input came near
  the 0.08 ns margin (worst +0.247 ns estimated, +0.250 ns routed).
- The ECO's synthesis writes source paths through the build folder's real location into its
  netlist attributes. Its netlist therefore differs between build folders in those lines, while
  the layout database does not.
- The GDS of 1.1 was compared with the database by sign-off's ``drc`` and ``lvs``, but not with
  1.0.1's GDS beyond the digests.
