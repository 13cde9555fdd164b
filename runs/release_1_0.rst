Release 1.0
===========

The run behind release 1.0, on 24 December 2026, on one build folder that started empty:

1. ``git clone`` of commit 688ae83 into a new folder, whose ``build`` links to a new, empty
   folder; ``make views`` built everything from synthesis to the checked hand-off views.
2. The LEF and Liberty models that it built were committed as 0ebbe95, which changes only
   ``views/``; the clone took that commit (``git pull``). No stage input changed, and no stage
   ran again.
3. ``make signoff``: the whole sign-off run with ``--record`` (``runs/signoff.csv``), then the
   project's clock-tree report, four-state check and scan flush.
4. ``make release``: ``signoff run signoff/hinterland_lwr.toml -j 8 --release --out
   build/signoff/release``.

All on 8 threads; another build (the fresh-clone run of 3833ae0, below) shared the machine until
06:01. Times as the driver script wrote them (UTC):

.. code-block:: text

   clone 688ae83 at 04:50:01, empty build folder /var/cache/hinterland-lwr/rel2_build
   make views exit 0, 65 min, ended 05:55:12
   clone updated to 0ebbe95 at 05:55:41:  6 files changed, 4279 insertions(+), 4279 deletions(-)
   make signoff exit 0, 31 min, ended 06:26:50
   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record
   make release exit 0, 15 min, ended 06:42:38
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

``make signoff``, the sign-off lines as printed (notes left out):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in /var/cache/hinterland-lwr/rel2_build/signoff/hinterland_lwr
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  bench        15 of 15 items passed, 69 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  corners      12 of 12 items passed, 125 s
   PASS  macros       15 of 15 items passed, 140 s
   PASS  constrained  19 of 19 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  exceptions   3 of 3 items passed, 218 s
   PASS  sdc          21 of 21 items passed, 221 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  power        3 of 3 items passed, 574 s
   PASS  lvs          12 of 12 items passed, 751 s
   PASS  gatesim      22 of 22 items passed, 784 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 945 s
   PASS  rtl          7 of 7 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record

``make release``, the sign-off lines as printed (notes left out):

.. code-block:: text

   signoff 1.6d: hinterland_lwr (block, ihp-sg13g2); logs in /var/cache/hinterland-lwr/rel2_build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  corners      12 of 12 items passed, 125 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  constrained  19 of 19 items passed, 216 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  sdc          21 of 21 items passed, 218 s
   PASS  power        3 of 3 items passed, 554 s
   PASS  routing      6 of 6 items passed, 566 s
   PASS  macros       15 of 15 items passed, 567 s
   PASS  gatesim      22 of 22 items passed, 740 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          12 of 12 items passed, 769 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  rtl          7 of 7 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

The project's own checks on the same build, as printed by ``make views`` and ``make signoff``:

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
   XCHECK PASS all four phase counter start values (0.1 s)
   SCAN PASS 8 chains of 422 422 422 422 422 422 422 420 flops shift a 486-bit pattern (34 s, 34 s to build)

Figures that moved, from the whole run of a0ac9ad (``runs/signoff_final.rst``) to that of
release 1.0, as each run's ``report.json`` gives them:

.. code-block:: text

   figure                        a0ac9ad    release 1.0
   cells after synthesis         38,831     38,907
   logic cells (sign-off count)  33,048     33,056
   cells after the ECO stage     43,287     43,234
   cell area, um2                639,688    639,055
   utilization, %                60.9       60.9
   wire length, um               2,096,058  2,105,533
   worst setup, ns               0.4879     0.2251
   worst hold, ns                0.0018     0.0679
   setup func slow, ns           0.4879     0.2251
   hold func fast, ns            0.0018     0.0679
   setup shift slow, ns          4.5217     4.4972
   hold shift fast, ns           0.0750     0.0810
   clock latency, ns             2.704      2.726
   clock skew (sign-off), ns     0.499      0.521
   clock pin slew, ps            127.0      116.0
   line coverage, %              98.7       98.7
   branch coverage, %            97.9       97.9
   mutants caught, %             90         90
   control mutants caught, %     85         90
   power, workload, mW           31.54      31.39
   IR drop, %                    0.084      0.092
   DRC markers                   0          0
   die area, um2                 3,792,577  3,792,577

Figures: ``runs/runs.csv`` rows ``eco-1.0``, ``signoff-1.0`` and ``release-1.0``; the routed timing
of the ECO database in ``runs/timing_eco_func.txt`` and ``runs/timing_eco_shift.txt``; the clock
report in ``runs/clock_report_eco.txt``; the correlation in ``runs/correlation.rst``. ``make report``
on the same build wrote ``runs/timing_place_*.txt`` and ``runs/placement.png``; the layout picture
``runs/routed.png`` is ``flow/routed_png.py`` on the ECO folder's GDS.

Also run: a fresh clone of 3833ae0 (RTL f04b2e3) with an empty build folder, ``make signoff`` in
94 minutes from 04:11 (``SIGNOFF PASS hinterland_lwr: 30 passed``, setup +0.505 ns, hold
+0.078 ns) and ``make release`` in 16 minutes (``SIGNOFF PASS hinterland_lwr: 31 passed``); rows
``signoff-3833ae0`` and ``release-3833ae0``. Its layout databases from the tree stage to the
first ECO pass had the same MD5 as those of a rebuild of the same commit in another folder.
