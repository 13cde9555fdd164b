Release 1.2 run record
======================

This record gives release 1.2 against the targets of its design note (``doc/release_1_2.rst``,
Targets) and against release 1.1, from its release builds, and what failed on the way there. The
fourth release build is the release's; the first, second and third are kept for what they showed.

The fourth release build
------------------------

The fourth release build is a fresh clone of commit a58501c in ``/work/release13`` with an empty
build folder, on 8 threads (log ``times.txt`` of the run, not committed):

.. code-block:: text

   clone a58501c at 14:31:53, empty build folder
   make views-build exit 0, 47 min, ended 15:18:53
   fast-forward to a58501c at 15:21:33
   stopped the make signoff started at a58501c (the pull had failed on the build's own files);
     stash, fast-forward to a680959 at 15:22:12
   make signoff exit 0, 32 min, ended 15:54:15

a680959 commits the Liberty models that this build wrote (the LEF is unchanged), the routed
timing of its ECO stage (``runs/timing_eco_func.txt``, ``runs/timing_eco_shift.txt``), its
congestion picture and the pending list; none is a stage input. The run script's ``git pull
--ff-only`` refused to overwrite the build's own copies of those files in the clone, so the first
``make signoff`` started at a58501c with the third build's pending list; it was stopped a minute
in, the clone's copies were stashed (they equal the committed ones), the clone fast-forwarded to
a680959, the stash dropped and ``make signoff`` run again. It found every stage up to date. The
stage digests are ``runs/stage_digests_release_1_2.txt``.

``make signoff`` (``signoff run signoff/hinterland_lwr.toml -j 8 --record``, then the own
checks), 32 minutes:

.. code-block:: text

   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record
   PASS  clocks       16 of 16 items passed, 168 s
   PASS  goals        22 of 22 items passed
   signoff: the sign-off run and all own checks passed

Every check passed, among them ``lock``, ``rebuilt`` (7 of 7), ``gatesim`` 24 of 24, ``equiv``
6 of 6, ``rtl`` 7 of 7, ``drc``, ``lvs`` 12 of 12, ``power``, ``ir``, ``slack`` 36 of 36,
``electrical`` 19 of 19, ``coverage`` and ``mutants``. Own checks: views read-back (LEF and six
models, 278 slacks each), ``make lef-pins`` (155 pins equal to 1.1's), ``make power-whole-run``
(23.283 mW), ``make clock-report CLOCK_STAGE=eco`` (every corner), ``make xcheck``, ``make
reset-random`` (80 runs), ``make bench-probes`` (12 runs, 58 clock gates), ``make scan-flush`` on
the routed netlist (8 chains of 403 to 450 flops, a 514-bit pattern), ``make functional-paths``
(longest stitch 310.4 um) and ``make digests`` (60 outputs of 40 stages) passed.

``make release`` (``signoff run signoff/hinterland_lwr.toml -j 8 --release --out
build/signoff/release``, then the digest table) on the same build, 13 minutes:

.. code-block:: text

   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   stage digests: 60 outputs of 40 stages in build/flow/stage_digests.txt

The release bars pass with the project's own congestion row in ``signoff/pending``, which no
sign-off check reads. The tag ``v1.2`` is set on the commit that records this build and the
rebuild below, whose flow differs from a680959's only in how its scripts share code. ``runs/runs.csv`` has the two runs (``release-1.2-fourth``,
``release-1.2-fourth-release``).

What changed after the third release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a miss of the third build at its cause (What failed on the way, Clock slew at
the phase counter; Worst path a stitch):

- **Far registers on a leaf of their own** (``flow/cts.tcl``, FAR REGISTERS): a register more than
  400 um from its leaf buffer and within 100 um of the gate driver at its tree's root gets an
  ``sg13g2_buf_4`` beside it, fed from that driver's net through delay cells that bring it to its
  clock's mean arrival at slow. In this build it moved the two phase-counter flops alone:
  ``[INFO FLW-0167] clock_far_buffer_1: 2 far registers (u_clocks/phase\[0\]$_DFF_P_,
  u_clocks/phase\[1\]$_DFF_P_) on a leaf of their own from clk_smp_tree with 1 delay cells, -0.058
  ns from the clk_smp mean at slow``. Sign-off's ``clocks`` check passes (the worst clock slew 101
  ps, against 152.93 ps on those flops in the third build).
- **Chain ends** (``flow/eco.tcl``, CHAIN ENDS): the first ECO round takes the hold cells of the
  earlier stages off each chain's first stitch (from the ``scan_in`` port buffer) and last stitch
  (to the ``scan_out`` port buffer), ``[INFO FLW-0172] 24 buffers and delay cells taken off``; each
  round then gives a chain end under its hold margin the smallest of ``sg13g2_buf_1``,
  ``dlygate4sd1``, ``dlygate4sd2`` and ``dlygate4sd3`` that meets it (``FLW-0173``). In this build
  the first stitches took a ``dlygate4sd3`` in the first round (functional, slow; five with a
  ``buf_1`` as well) and a ``dlygate4sd1`` or ``buf_1`` in the second (functional, fast), and seven
  last stitches a ``buf_1`` for shift mode. The worst setup path at slow in functional mode is now
  a functional one (below).
- ``bypass_buffer`` moves to ``flow/netlist_edit.tcl`` and ``clock_rise`` to
  ``flow/clock_latency.tcl``, shared by the tree and ECO stages; the rest of the flow is the third
  build's.

Figures of the fourth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures (``build/signoff/hinterland_lwr/report.json`` of the release build):

- Power over the window at typical 35.456 mW (target at most 38.5; release 1.1 44.226): clock
  network 8.342, registers 10.653, logic 4.641, SRAMs 11.820 mW. Over the whole workload run
  23.283 mW (1.1: 31.392).
- Cell area 612,498 um2 (at most 639,110); 30,641 logic cells; utilisation 60.1%.
- Setup slack, functional mode, slow / typical / fast: +0.800 / +1.392 / +1.687 ns; hold +0.260 /
  +0.198 / +0.112 ns. Shift mode setup 4.538 / 4.712 / 4.818 ns, hold 0.351 / 0.206 / 0.117 ns.
  Each no worse than release 1.1's (+0.225 / +1.019 / +1.434, +0.161 / +0.099 / +0.068, 4.497 /
  4.690 / 4.806, 0.305 / 0.166 / 0.081).
- IR drop 0.107% (1.283 mV); DRC without marker; LVS 12 of 12; coverage 98.76% of lines and
  97.68% of branches; mutants 28 of 30 and 17 of 20 (survivors 20, 21, 91, 97, 106, as in the
  third build).

Clock tree after the ECO stage, slow corner (``make clock-report CLOCK_STAGE=eco``,
``runs/clock_report_eco.txt``): insertion to clk_smp / clk_core / clk_cfg registers and SRAM pins
2.329 / 2.805 / 2.590 / 2.472 ns (limits 2.7 / 3.0 / 3.0 / 3.0); skew 0.097 / 0.483 / 0.154 ns in
clk_smp / clk_core / clk_cfg (limit 0.6); cross-domain difference 0.306 ns on data pins and 0.346
ns on scan pins (limit 0.6); every SRAM clock pin 0.1 to 0.3 ns ahead of its registers (the ECO
stage's trim found every pin within 0.121 to 0.215 ns and changed none). ``CLOCK REPORT slow:
PASS``, ``typ: PASS``, ``fast: PASS``. The phase-counter flops arrive at 2.232 ns, 0.097 ns before
the latest clk_smp register.

Worst setup path of each clock at slow (``runs/timing_functional_eco.txt``, ``make
functional-paths``; all endpoints / functional endpoints, ns): clk_smp 1.385 / 1.436 (the scan_out
budget; ``u_capture/sample_pin[0]``), clk_core 0.800 / 0.800, ``u_deconvolver/backward_high[0][89]``,
the deconvolver's datapath, clk_cfg 3.097, ``u_regs/reg_rdata_o[1]``; ``clk_core_o`` 4.412 at
``seq_chip_o`` and ``clk_cfg_o`` 7.205 at ``reg_rdata_o[21]``. The worst setup path of all at slow in
functional mode is that deconvolver path; the chains' first stitches follow from 0.89 ns
(``spare_r2_c00_ff0`` SCD) to 1.06 ns, and the last stitches have 1.385 ns and
more (``report_checks`` on the ECO database with the views stage's slow SPEF, read after the
build). In shift mode the worst setup path at slow is ``rst_cfg_n`` to its synchroniser
(``set_max_delay``, 4.538 ns), as before. The aim of the design note that the worst setup path at
slow be no stitch in either mode is met.

Placement, slow corner, ideal clocks (``flow/report.tcl`` run by hand from ``/work/main`` on the
build's ``3_place.odb`` after its sign-off, as ``make report`` runs it; ``make report`` is not part
of ``make signoff``; ``runs/timing_place_func_release_1_2.txt``,
``runs/timing_place_shift_release_1_2.txt``): 35,319 cells, 58.1% utilization; setup WNS clk_core
+0.932 ns (``u_deconvolver/divide_denominator[0][1]`` to ``divide_remainder[0][27]``, 41 levels),
clk_smp +1.561 ns, clk_cfg +4.567 ns, shift 14.345 ns; no negative setup slack. Hold before the tree
is -0.684 ns on clk_core, which the tree and ECO stages repair.

Scan stitches (``make functional-paths``): 3,414, 19 over 200 um, 1 over 300 um, none over 400 um,
the longest 310.4 um (``u_capture/sample_pin[2]`` to ``u_mem_acc1/wr_data_q[0]``). Clock wire on
Metal4 and Metal5: 99.6% after the detailed-route stage (``clock_layers_route.txt``), 99.8% on the
ECO database (``flow/clock_layers.py``). Global placement's final weighted congestion 1.0007
(``GPL-1005``), the same global placement as the first and third builds; the global route has no
overflow.

Rebuild after the code-sharing change
-------------------------------------

b5bb024 changes how the flow's scripts share code and nothing of what they do (``flow/netlist_edit.tcl``,
``flow/clock_latency.tcl``, ``flow/place.tcl``, ``flow/eco.tcl``, ``flow/cts.tcl``,
``flow/check_plan.tcl``, the functional ECO's common procs, ``flow/clock_layers.py`` and
``flow/clock_low_wire.py``). A fresh clone of it at the fourth build's path (``/work/release13``),
with an empty build folder, on 8 threads:

.. code-block:: text

   clone b5bb024 at 16:11:45, empty build folder
   make views-build exit 0, 45 min, ended 16:57:24
   make signoff exit 0, 34 min, ended 17:31:55
   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record
   signoff: the sign-off run and all own checks passed
   make release exit 0, 13 min, ended 17:45:10
   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults

Its stage digests, compared line by line with ``runs/stage_digests_release_1_2.txt``, are equal for
48 of the 60 outputs, every database, netlist, DEF and Liberty model among them. The 12 others are
dated: the two GDS files (a record-by-record comparison that leaves out the dates of the library and
structure records, a scratch script not committed, found no other difference), the three SPEF
files (their ``*DATE`` line), the six flat SDC files (their date line) and the views stage's clock
report (its header's date and commit). Sign-off's figures equal the fourth build's to the last
digit (power 35.456 mW, cell area 612,498 um2, every slack). ``runs/runs.csv`` has the two runs
(``release-1.2-rebuild``, ``release-1.2-rebuild-release``). The ``git status`` of the clone after
``make views-build`` was empty: the ECO stage's timing reports and the congestion picture equal the
committed ones.

The third release build
-----------------------

The third release build is a fresh clone of commit fb83761 in ``/work/release12c`` with an empty
build folder, on 8 threads, fast-forwarded while it ran (log ``times.txt`` of the run, not
committed; What failed on the way, Release build restarted):

.. code-block:: text

   clone fb83761 at 11:28:10, empty build folder
   fast-forward to 903fe17, detailed-route stage stopped and run again: resume at 11:40:27
   fast-forward to ef2d10d before the ECO stage
   make views-build exit 0, 50 min, ended 12:31:07
   fast-forward to c64cb2b at 12:32:07
   make signoff exit 2, 37 min, ended at the digest table about 13:09
   fast-forward to a7c717b (the build's report files), make digests passes

903fe17 and ef2d10d change ``flow/detail_route_clock.tcl`` and ``flow/eco_route.tcl`` alone, inputs
of no stage that had run when they were pulled; c64cb2b commits the Liberty models that this build
wrote (the LEF is unchanged) and the pending list. ``make signoff`` found every stage up to date.
The stage digests are ``runs/stage_digests_release_1_2.txt``.

``make signoff`` (``signoff run signoff/hinterland_lwr.toml -j 8 --record``, then the own
checks), 37 minutes:

.. code-block:: text

   SIGNOFF FAIL hinterland_lwr (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
   fail slew/func/typ_1p20V_25C: 152.93 ps (at most 150), u_clocks/phase[1]$_DFF_P_/CLK; 2 of 3406 pins over
   fail slew/shift/typ_1p20V_25C: 152.93 ps (at most 150), u_clocks/phase[1]$_DFF_P_/CLK; 2 of 3406 pins over
   PASS  goals        22 of 22 items passed
   signoff: failed: sign-off digests

Every other check passed, among them ``lock``, ``rebuilt`` (7 of 7), ``gatesim`` 24 of 24,
``equiv`` 6 of 6, ``rtl`` 7 of 7, ``drc`` (no marker), ``lvs`` 12 of 12, ``power``, ``ir``,
``slack`` 36 of 36, ``electrical`` 19 of 19, ``coverage`` and ``mutants``. Own checks: views
read-back (LEF and six models, 278 slacks each), ``make lef-pins`` (155 pins equal to 1.1's),
``make power-whole-run`` (23.296 mW), ``make clock-report CLOCK_STAGE=eco`` (every corner),
``make xcheck``, ``make reset-random`` (80 runs), ``make bench-probes`` (12 runs, 58 clock gates),
``make scan-flush`` on the routed netlist (8 chains of 403 to 450 flops, a 514-bit pattern) and
``make functional-paths`` (longest stitch 310.4 um) passed. ``make digests`` failed: two report
files of the eco-report stages (``runs/timing_eco_func.txt``, ``runs/timing_eco_shift.txt``) had
been put back to their committed copies in the clone so that a pull could proceed; the build's own
copies were committed (a7c717b, MD5 equal to the stages' records) and pulled, and ``make digests``
then passed: ``stage digests: 60 outputs of 40 stages``.

The clock-slew miss was put in ``signoff/pending`` with its reason (5c5d27d), the clone
fast-forwarded to it, and the whole sign-off run again on the same build (``signoff run
signoff/hinterland_lwr.toml -j 6 --out build/signoff/hinterland_lwr_pending``, 29 minutes) beside
``make release`` (15 minutes):

.. code-block:: text

   SIGNOFF OPEN hinterland_lwr (not signed off): 30 passed; open: clocks; not applicable: frozen, levels, faults
   PASS  record       21 of 21 items passed
   make release: SIGNOFF FAIL hinterland_lwr (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, faults

The release bars allow nothing open, so ``make release`` fails on the one miss, and no ``v1.2``
tag is set.

What changed after the first release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a miss of the first build at its cause (What failed on the way):

- **Shared tie cells** (``flow/place.tcl``): one tie cell serves up to 8 tied pins within a 40 um
  square of the global placement; ``[INFO FLW-0026] ties shared: 4544 tie cells, 3265 removed``.
- **Reset synchronisers at their pins** (``flow/place.tcl``): each reset input's port buffer and its
  synchroniser's two stages stand beside the pin, fixed (``FLW-0148``).
- **Trunk end** (``flow/cts.tcl``): the tree builder's cells ahead of the dividing gates go
  (``[INFO FLW-0150] 18 buffers and dummy loads of the tree builder removed``); two trunk buffers in
  place of three; the gated trees 0.05 ns and clk_cfg 0.15 ns short of the deconvolver's tree.
- **SRAM clock pins** (``flow/cts.tcl``, ``flow/eco.tcl``): judged one at a time on whole-design
  estimates at 0.12 ns ahead, and trimmed on the routed database in the ECO stage's functional
  rounds at slow to 0.12 to 0.25 ns (``FLW-0156``; in this build the first pass replaced one delay
  cell ahead of ``u_mem_acc0``'s A_CLK, 0.113 ns to 0.183 ns, and the second found every pin
  within 0.147 to 0.218 ns).
- **Hold margins** (``flow/eco.tcl``): each mode and corner repaired to release 1.1's slack plus
  0.04 ns.
- **Clock nets routed first** (``flow/detail_route_clock.tcl``, ``flow/detail_route.tcl``,
  ``flow/eco_route.tcl``): in the detailed-route stage and in each ECO route, the clock nets on
  Metal4 and Metal5 on their own, then the other nets around them (``runs/clock_layers.rst``).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets of the design note: fourth, third and first builds and release 1.1
   :header-rows: 1

   * - figure
     - target
     - fourth build
     - third build
     - first build
     - release 1.1
   * - power over the window, typical
     - at most 38.5 mW
     - 35.456 mW (met)
     - 35.467 mW (met)
     - 36.040 mW
     - 44.226 mW
   * - power over the whole workload run, typical
     - reported
     - 23.283 mW
     - 23.296 mW
     - 23.853 mW
     - 31.392 mW
   * - cell area, spares and gates included
     - at most 639,110 um2
     - 612,498 um2 (met)
     - 613,293 um2 (met)
     - 640,004 um2
     - 639,110 um2
   * - setup, func, slow / typ / fast
     - no worse than 1.1
     - +0.800 / +1.392 / +1.687 ns (met)
     - +0.439 / +1.121 / +1.491 ns (met)
     - +0.472 / +1.143 / +1.502 ns
     - +0.225 / +1.019 / +1.434 ns
   * - hold, func, slow / typ / fast
     - no worse than 1.1
     - +0.260 / +0.198 / +0.112 ns (met)
     - +0.223 / +0.190 / +0.091 ns (met)
     - +0.208 / +0.149 / +0.074 ns
     - +0.161 / +0.099 / +0.068 ns
   * - setup, shift, slow / typ / fast
     - no worse than 1.1
     - 4.538 / 4.712 / 4.818 ns (met)
     - 4.538 / 4.712 / 4.818 ns (met)
     - 4.462 / 4.672 / 4.795 ns
     - 4.497 / 4.690 / 4.806 ns
   * - hold, shift, slow / typ / fast
     - no worse than 1.1
     - 0.351 / 0.206 / 0.117 ns (met)
     - 0.351 / 0.208 / 0.118 ns (met)
     - 0.251 / 0.153 / 0.074 ns
     - 0.305 / 0.166 / 0.081 ns
   * - longest scan stitch through buffers; worst setup path at slow no stitch
     - at most 400 um; no stitch in either mode
     - 310.4 um routed, 1 over 300 um (met); the worst path is a functional one in both modes (met)
     - 310.4 um routed, 1 over 300 um (met); functional mode's worst path is a stitch from
       ``scan_in[4]`` (missed)
     - 311.2 um routed
     - 1,061 um
   * - routed clock wire on Metal4 and Metal5
     - at least 95%
     - 99.8% (met)
     - 99.9% (met)
     - 90.2%
     - 46%
   * - weighted congestion at the end of global placement
     - below 1.0, without giving up
     - 1.0007, the same global placement (missed after three attempts)
     - 1.0007, the same global placement (missed after three attempts)
     - 1.0007
     - 1.166, giving up
   * - global route overflow
     - none
     - none (met)
     - none (met)
     - none
     - none
   * - skew per domain and cross-domain difference, every corner
     - at most 0.6 ns
     - clk_core skew 0.483 ns, cross-domain 0.346 ns at slow (met)
     - clk_core skew 0.489 ns, cross-domain 0.410 ns at slow (met)
     - clk_core skew 0.614 ns
     - within
   * - spare cells
     - a 36-cell change within the stated distance
     - 32 clusters, within 379.7 um of any point (met)
     - 32 clusters, within 379.7 um of any point (met)
     - the same
     - none

Sign-off's goals (``goals``, 22 of 22) hold the power, area and slack rows of this table; the
other rows are the project's own measures, named with each figure above.

Power by group, mW, typical corner (sign-off's power check; ``flow/power_by_unit.py`` groups):

.. list-table::
   :header-rows: 1

   * - group
     - fourth build, window
     - third build, window
     - first build, window
     - 1.1, window
   * - clock network
     - 8.342
     - 8.368
     - 8.811
     - 13.679
   * - registers
     - 10.653
     - 10.650
     - 10.694
     - 13.667
   * - logic
     - 4.641
     - 4.628
     - 4.714
     - 4.964
   * - SRAMs
     - 11.820
     - 11.821
     - 11.821
     - 11.916
   * - total
     - 35.456
     - 35.467
     - 36.040
     - 44.226

Clock tree after the ECO stage, slow corner (``make clock-report CLOCK_STAGE=eco``;
``runs/clock_report_eco.txt``): insertion to clk_smp / clk_core / clk_cfg registers and SRAM
pins 2.317 / 2.800 / 2.587 / 2.457 ns (limits 2.7 / 3.0 / 3.0 / 3.0); skew 0.102 / 0.489 / 0.160 ns
in clk_smp / clk_core / clk_cfg (limit 0.6); cross-domain difference 0.390 ns on data pins and
0.410 ns on scan pins (limit 0.6); SRAM clock pins 0.1 to 0.3 ns ahead of their registers, every
one. ``CLOCK REPORT slow: PASS``, ``typ: PASS``, ``fast: PASS``. The latest clk_core register is
the deconvolver's ``backward_low[0][123]``; the earliest clk_core sink is ``u_mem_acc1``'s B_CLK.

Worst setup path of each clock at slow (``runs/timing_functional_eco.txt``, ``make
functional-paths``; all endpoints / functional endpoints, ns), against the first build: clk_smp
0.769 / 2.082 (0.867 / 2.032), endpoint ``u_capture/sample_pin[10]``, the ADC input's 2 ns
external delay as before; clk_core 0.439 / 0.847 (0.472 / 0.815), functional endpoint
``u_deconvolver/backward_high[0][89]``, the deconvolver's datapath as before; clk_cfg 3.093
(1.662), ``u_regs/reg_rdata_o[21]``, the register read-data multiplexer; ``clk_core_o`` 4.407
(4.484) at ``seq_chip_o`` and ``clk_cfg_o`` 7.204 (7.316) at ``reg_rdata_o[21]``, the output
budgets against the forwarded clocks. The worst clk_core path of all (0.439 ns) is a chain's
first stitch, from ``scan_in[4]`` (input delay 2.5 ns against clk_smp) through two
``sg13g2_dlygate4sd3_1`` (1.26 ns) and a port buffer to the SCD pin of
``u_mem_acc0/wr_data_q[1]`` (``report_checks`` on the ECO database with the ECO report's
parasitics): the hold cells came from the ECO stage's hold repair, whose margins this build
raised. In the first build the worst path of all was the clk_core reset synchroniser's output;
the design note's aim that the worst setup path at slow be no stitch is missed in functional mode
(found after sign-off, no attempt yet; ``signoff/pending``). The 0.033 ns lost on clk_core's worst path and the 1.43 ns
gained on clk_cfg's come with the earlier clocks of the two-buffer trunk (clk_core 2.800 ns
against 3.090 ns at slow) and the new placement of the reset synchronisers; each path's cause was
read from the report, the share of each change was not measured.

Routed timing after the ECO stage, the flow's extraction (``runs/timing_eco_func.txt``,
``runs/timing_eco_shift.txt``; setup WNS / hold WNS in ns, worst clock of each corner):
functional 0.439 / 0.223 at slow (clk_core / clk_smp), 1.121 / 0.190 at typical, 1.491 / 0.091 at
fast; shift, scan_clk hold 0.351 / 0.208 / 0.118 ns, and setup on ``rst_cfg_n`` to its first stage
(``set_max_delay``) 4.54 / 4.71 / 4.82 ns at slow / typical / fast (``report_checks`` on the ECO database with the ECO report's parasitics).

Layout: cell area 613,293 um2 without the macros, by a count of the ECO database's cells by name and
master (not a flow script): logic 312,182, registers 234,417, clock buffers 37,255, clock delay
cells 1,570, spares 13,296, ties 7,192, hold cells named by the ECO rounds 4,748; 991 tie cells
(4,256 in the first build). Clock wire on Metal4 and Metal5: 99.7% after
the detailed-route stage (``clock_layers_route.txt``) and 99.9% on the ECO database
(``flow/clock_layers.py``). Global placement's final weighted congestion 1.0007 (``GPL-1005``;
the same global placement as the first build), global route without overflow. Scan stitches after
detailed placement: 3,414, longest 296.8 um (``FLW-0025``); routed, 310.4 um from
``u_capture/sample_pin[2]`` to ``u_mem_acc1/wr_data_q`` (``make functional-paths``). Sign-off's
figures: 30,641 logic cells, 3,374 registers, utilisation 60.2%; wire 1,907,482 um (first build
2,014,290), Metal2 519,129, Metal3 755,848, Metal4 306,263, Metal5 326,242 um; 248,187 vias; IR
drop 0.104% (1.242 mV); DRC no marker; LVS clean.

The first release build
-----------------------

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


Figures of the first release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
- **The first release build's misses (8e580a4).** Each was traced to its cause on that build's
  databases before the next build:

  - *Insertion.* The tree builder had put a tree of its own on the trunk's last net ahead of the
    three dividing gates (two buffer levels, delay buffers and dummy loads, 18 cells): 0.25 ns of
    every domain's insertion at slow. The tree stage now removes it; with two trunk buffers in
    place of three as well, a trial routed clk_core at 2.814 ns at slow against 3.090 ns.
  - *SRAM clock advance.* Six pins had taken no delay cell because the stage judged them on
    estimates of the two nets it had changed, before the buffer was legalised; the stage's own
    final estimates put them 0.03 to 0.10 ns ahead. The stage now judges each pin on the whole
    design's estimates, one pin at a time.
  - *Cell area.* 4,256 tie cells, one a tied pin (30,888 um2); the place stage now shares them,
    at most 8 pins a tie within a 40 um square (3,265 removed).
  - *Shift-mode setup.* The worst path was ``rst_cfg_n`` to its synchroniser's first stage, with
    the port buffer 109 um from the pin and the stage 91 um further; the synchronisers now stand
    at their pins. A trial's routed slack: 4.536 / 4.711 / 4.817 ns at slow / typical / fast.
  - *Shift-mode hold.* The ECO stage had repaired every mode to 0.08 ns; it now repairs each mode
    and corner to release 1.1's figure plus 0.04 ns. A trial's routed shift hold: 0.324 / 0.201 /
    0.108 ns.
- **Trials after the first build.** Each ran from copies of the first build's folder, 8 threads.
  With the SRAM target at 0.2 ns, the routed pins came out 0.19 to 0.35 ns ahead and clk_core's
  skew, which counts them, 0.682 ns; the target went to 0.14 ns and then 0.12 ns. With 0.08 ns of
  hold margin in functional mode a trial ended at 0.060 ns at fast on ``u_mem_acc0``'s
  ``B_DIN[25]``, under 1.1's 0.068 ns: hence the per-corner margins. A test of the ECO round's
  SRAM trim stopped in the timing summary after it: the trim's loop variable had overwritten the
  global list of corners; it was renamed before the trim was committed.
- **Second release build (9bb9a63, fresh clone, 8 threads, views stage 63 minutes on a machine
  shared with trials).** After the ECO stage: clk_core insertion 2.965 ns, skew 0.512 ns, shift
  hold 0.358 / 0.204 / 0.114 ns and functional hold 0.213 / 0.185 / 0.096 ns, but ``u_mem_acc0``'s
  two SRAM clock pins 0.067 ns ahead of their registers: the tree stage had moved them up the
  free tree while they were less than 0.1 ns early and then overshot with delay cells (0.056 ns
  at the tree stage). The ECO stage now trims the pins on the routed database, and the tree stage
  moves a pin up only when it is late. Sign-off's structure, equiv and lvs passed on this build
  (``signoff run ... --only structure,lvs,equiv,...``, stopped after those three); it was not
  signed off further.
- **Clock wire after the ECO stage.** The clock-first detailed route (``runs/clock_layers.rst``,
  Release 1.2, detailed route) gave 99.7% on Metal4 and Metal5, but the ECO route routed every net
  again together. Keeping the clock nets' wire in the ECO route failed twice on the trial build's
  ECO database (the router stopped on read-back wire at off-grid pins, DRT-1010 on ``sram_clock_4``,
  then on ``clk_cfg_o``) and, with those nets routed again, converged slowly (26,904 violations, then
  20,256). The ECO route now routes the clock nets first again, as the detailed-route stage does;
  on that database the router then crashed while writing its result (signal 11 in
  ``dbITerm::setAccessPoint``) until the pin accesses stored by the earlier routes were cleared,
  and the signal route after it left one antenna violation after two rounds, so the ECO route now
  has four rounds, the last two with a larger margin.
- **Release build restarted.** The third release build was cloned at fb83761 and fast-forwarded
  to 903fe17 (the pin-access clearing, in ``flow/detail_route_clock.tcl`` alone) while its
  detailed-route stage had just started; that stage was stopped and ``make views-build`` run again
  in the same folder, so that the stage ran on the new script. Its earlier stages' inputs are the
  same at both commits. The clone was fast-forwarded to ef2d10d (the antenna rounds, in
  ``flow/eco_route.tcl`` alone) before its ECO stage began.
- **Clock slew at the phase counter (third build).** Sign-off's ``clocks`` check failed on two
  pins at typical: ``fail slew/func/typ_1p20V_25C: 152.93 ps (at most 150),
  u_clocks/phase[1]$_DFF_P_/CLK; 2 of 3406 pins over`` (the same in shift mode). The two
  phase-counter flops, fixed beside the dividing gates at the band centre, hang on the clk_smp
  leaf ``clknet_2_1__leaf_clk_smp_tree``, whose ``sg13g2_buf_16`` stands at x = 351 um among four
  capture registers at the west pins: 860 um of wire to the phase counter. The first build, with
  another tree, passed the check. A tree-stage trial of a general rule (every register clock pin
  more than 300 um from its leaf driver behind a ``sg13g2_buf_4`` at the far pins' centre) split
  27 leaf nets, not the phase counter's alone, and at the tree stage put clk_core's skew at 0.556
  ns and the scan pins' cross-domain difference at 0.598 ns against 0.6 ns; it was stopped there
  and is not in the flow. The fix at the cause is in the tree stage for the phase counter's two
  flops alone (a buffer beside them, or their own leaf from the clk_smp gate's driver, which stands
  beside them); it was not run. The miss stands in ``signoff/pending``. The fourth build carries that fix
  (What changed after the third release build).
- **Worst path a stitch (third build).** After the third build's sign-off, ``report_checks`` on its
  ECO database showed the worst setup path at slow in functional mode to be the first stitch of
  chain 4, ``scan_in[4]`` to ``u_mem_acc0/wr_data_q[1]`` SCD, 0.439 ns, through two
  ``sg13g2_dlygate4sd3_1`` of the flow's hold repair (one of them already in the tree stage's
  database, repaired on placement estimates), against 0.847 ns on the worst functional endpoint. The path is timed
  in functional mode against clk_smp's 5 ns period (input delay 2.5 ns); its hold at fast needed
  about 0.24 ns and the two cells gave 0.475 ns there and 1.26 ns at slow. Each scan_out stitch
  also kept one such cell that no mode and corner needed after the route. The fourth build's ECO
  stage strips and re-sizes those cells (What changed after the third release build).
- **Pull refused in the fourth build.** The run script's ``git pull --ff-only`` to a680959 stopped
  with ``Your local changes to the following files would be overwritten by merge``: the build had
  written ``runs/congestion.png``, ``runs/timing_eco_*.txt`` and ``make views-copy`` the Liberty
  models in the clone, the same files that a680959 commits. The script went on with ``make
  signoff`` at a58501c, whose pending list still had the two rows that this build closes; it was
  stopped a minute in, and the clone's copies stashed, the clone fast-forwarded and the stash
  dropped before ``make signoff`` was run again.
