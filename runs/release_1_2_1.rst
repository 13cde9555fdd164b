Release 1.2.1 run record
========================

Release 1.2.1 is release 1.2 with one RTL change: ``STATUS.BUSY`` stays 1 through ``rst_core_n``
while a cut record's offered beat or closing beat is still to be transferred (design review R27;
interface, Report port). It is a new implementation run from synthesis with release 1.2's flow,
constraints and sign-off configuration, held to release 1.2's targets (release 1.2 design note,
Targets). No ECO was made on release 1.2's database; the functional ECO stages
(``make functional-eco``) were not used.

The change
----------

In release 1.2 the report unit's busy flag was a clk_core flop on the record reset, loaded from
the report port's clk_cfg state (a beat offered, the skid entry, a record open, a closing beat to
come), which only ``rst_cfg_n`` clears. While ``rst_core_n`` was in effect the flop read 0, and
after the release it loaded that state again and read 1, so for a record cut on the port
``STATUS.BUSY`` went 1, 0, 1, 0: ``SHIFT``, kernel and table accesses were taken in the reset and
refused after it. In 1.2.1 the clk_core flop holds the record's clk_core part (full bank, beat
FIFO) and the port's clk_cfg terms join the unit's busy output beside it
(``rtl/lwr_report.sv``, BUSY, commit e7272a2). No other status bit, idle decision or clock enable
is built in the record reset domain from state that ``rst_core_n`` does not clear.

The bench's run ``reset_core`` holds ``rst_core_n`` about 250 clk_core cycles over a cut record's
offered beat with ready low and ``CTRL.RUN`` cleared (task ``busy_through_cut``). With release
1.2's RTL it failed (``tests/probes/run.py --only test=reset_core,seed=1``, 34 s):

.. code-block:: text

   PROBES FAIL test=reset_core,seed=1: BENCH FAIL at 9714900.0 ns: STATUS reads 00000004 in
   rst_core_n with a cut record's beat offered

With the change all 12 runs pass with the probes bound in (``PROBES PASS 12 runs, 58 clock gates,
8 SRAMs``), and ``make xcheck`` and ``make reset-random`` (80 runs) pass. Sign-off's function
checks on the RTL (``--only lock,design,bench,coverage,mutants``): all pass, coverage 98.76% of
lines and 97.68% of branches, mutants 28 of 30 and 17 of 20 with release 1.2's survivors (20, 21,
91, 97, 106).

The release build
-----------------

A fresh clone of e7272a2 in ``/work/release13`` with an empty build folder, on 8 threads:

.. code-block:: text

   clone e7272a2 at 04:14, empty build folder
   make views-build exit 0, 43 min, ended 04:58
   make views-copy (views read-back, six models, 278 slacks each), 1.5 min
   commit a3600d5 (the Liberty models, the ECO stage's timing reports, cell counts and
     congestion picture that the build wrote; the LEF is unchanged); the clone's copies stashed,
     fast-forwarded to a3600d5, the stash dropped
   make signoff exit 0, 32 min, ended 05:36
   make release exit 0, 13 min, ended 05:50

a3600d5 changes no stage input, and ``make signoff`` found every stage up to date. Synthesis gave
36,150 cells (30,634 without ABC's buffers and ties; release 1.2: 36,157 and 30,643;
``runs/cell_counts.txt``). The stage digests are ``runs/stage_digests_release_1_2_1.txt``: the RTL
changes the synthesis, so every stage output differs from release 1.2's.

``make signoff`` (``signoff run signoff/hinterland_lwr.toml -j 8 --record``, then the own checks):

.. code-block:: text

   SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record
   PASS  goals        22 of 22 items passed, 0 s
   signoff: the sign-off run and all own checks passed

Every check passed, among them ``lock``, ``rebuilt`` 7 of 7, ``gatesim`` 24 of 24, ``equiv`` 6 of
6, ``rtl`` 7 of 7, ``drc``, ``lvs`` 12 of 12, ``power``, ``ir``, ``slack`` 36 of 36, ``clocks``
16 of 16, ``electrical`` 19 of 19, ``coverage`` and ``mutants``. Own checks: views read-back (LEF
and six models, 278 slacks each), ``make lef-pins`` (155 pins equal to 1.1's), ``make
power-whole-run`` (23.207 mW), ``make clock-report CLOCK_STAGE=eco`` (every corner), ``make
xcheck``, ``make reset-random`` (80 runs), ``make bench-probes`` (12 runs, 58 clock gates),
``make scan-flush`` on the routed netlist (8 chains of 403 to 448 flops, a 512-bit pattern),
``make functional-paths`` (longest stitch 265.6 um) and ``make digests`` (60 outputs of 40
stages).

``make release`` (``signoff run signoff/hinterland_lwr.toml -j 8 --release --out
build/signoff/release``, then the digest table) on the same build:

.. code-block:: text

   SIGNOFF PASS hinterland_lwr: 31 passed; not applicable: frozen, levels, faults
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   stage digests: 60 outputs of 40 stages in build/flow/stage_digests.txt

``runs/runs.csv`` has the two runs (``release-1.2.1``, ``release-1.2.1-release``).

Figures
-------

Sign-off's figures (``build/signoff/hinterland_lwr/report.json`` of the release build), release
1.2's fourth build in brackets:

- Power over the window at typical 35.381 mW (35.456; target at most 38.5, release 1.1 44.226):
  clock network 8.260, registers 10.699, logic 4.604, SRAMs 11.818 mW. Over the whole workload
  run 23.207 mW (23.283).
- Cell area 612,313 um2 (612,498; at most 639,110); 30,632 logic cells; utilisation 60.1%.
- Setup slack, functional mode, slow / typical / fast: +0.925 / +1.411 / +1.696 ns (+0.800 /
  +1.392 / +1.687); hold +0.214 / +0.188 / +0.113 ns (+0.260 / +0.198 / +0.112). Shift mode setup
  4.536 / 4.710 / 4.817 ns (4.538 / 4.712 / 4.818), hold 0.345 / 0.202 / 0.119 ns (0.351 / 0.206
  / 0.117). Each meets its goal (release 1.1's figure).
- Clock slew 112.1 ps at typical (101.1; limit 150); IR drop 0.108% (1.300 mV); wire 1,917,118
  um; DRC without marker; LVS 12 of 12.

Clock tree after the ECO stage, slow corner (``make clock-report CLOCK_STAGE=eco``,
``runs/clock_report_eco.txt``): insertion to clk_smp / clk_core / clk_cfg registers and SRAM pins
2.238 / 2.762 / 2.693 / 2.364 ns (limits 2.7 / 3.0 / 3.0 / 3.0); skew 0.110 / 0.472 / 0.303 ns in
clk_smp / clk_core / clk_cfg (limit 0.6); cross-domain difference 0.358 ns on data pins and 0.450
ns on scan pins (limit 0.6); every SRAM clock pin 0.1 to 0.3 ns ahead of its registers (the ECO
stage's trim gave ``u_mem_perm``'s pin, 0.251 ns ahead, one ``sg13g2_buf_1``: 0.157 ns). ``CLOCK
REPORT slow: PASS``, ``typ: PASS``, ``fast: PASS``. The tree stage moved the two phase-counter
flops to a leaf of their own (``FLW-0167``), as in release 1.2.

Routed clock wire on Metal4 and Metal5 (``flow/clock_layers.py``, bound 95%): 99.8% on the ECO
database, 99.0% after the detailed route, 99.9% of the global route's clock guide runs. Global
placement ended at a weighted congestion of 1.0004 (``GPL-1005``, target below 1.0); the global
route has no overflow.

Placement, slow corner, ideal clocks (``flow/report.tcl`` run by hand on the placed database,
``runs/timing_place_func_release_1_2_1.txt``, ``runs/timing_place_shift_release_1_2_1.txt``; ``make
report`` is not part of ``make signoff``): no negative setup slack, worst +0.854 ns on clk_core,
14.500 ns in shift mode.

Worst paths and scan stitches
-----------------------------

Worst setup path of each clock at slow (``runs/timing_functional_eco.txt``, ``make
functional-paths``; all endpoints / functional endpoints, ns): clk_smp 1.335 / 2.056, clk_core
0.925 / 0.980 (``u_mem_xfa/rdata_o[11]``, the SRAM read path), clk_cfg 3.541, ``clk_core_o`` 4.480
and ``clk_cfg_o`` 7.088. Scan stitches: 3,414, 21 over 200 um, none over 300 um, the longest
265.6 um.

The worst setup path at slow in functional mode is a stitch: the first stitch of chain 0, from
``scan_in[0]`` to ``u_resets/u_sync_core/stage1_n`` SCD, +0.925 ns, 0.055 ns below the worst
functional endpoint. The design note's aim that the worst setup path at slow be no stitch in
either mode is therefore missed in this build (in shift mode the worst path is ``rst_cfg_n`` to
its synchroniser, as before). The chains' first stitches lie at +0.92 to +1.09 ns (``report_checks
-from [get_ports scan_in*]`` on the ECO database with the views stage's slow SPEF, read after the
build), against +0.89 to +1.06 ns in release 1.2's fourth build; what changed is the worst
functional endpoint, +0.980 ns against +0.800 ns. Each first stitch is a port path from ``scan_in``
(input delay 2.5 ns max, 0 ns min against clk_smp's mean arrival) to a clk_core flop, whose clock
arrives 0.2 to 0.25 ns after clk_smp's mean. The ECO stage's chain-end sizing gives it
``dlygate4sd3`` and ``buf_1`` for the functional hold margin at slow (0.201 ns) and then a
``dlygate4sd1`` or ``buf_1`` for the margin at fast (0.108 ns). After the build the first stitches'
hold slack at fast is 0.11 to 0.15 ns: the fast margin binds them. With every cell's delay about
2.7 to 3 times as long at slow as at fast, the setup slack at slow that a first stitch keeps is
set by the delay that the fast margin needs. Taking back the 0.03 to 0.04 ns of fast hold slack
that exceeds the margin would give at most about 0.1 ns at slow, in steps of 0.04 ns at fast (a
``buf_1``), and would put the first stitches at about +1.0 ns against the functional +0.98 ns. No
flow change was made for it in this release. The aim had two attempts (the stitch after detailed
placement, and the chain-end sizing, which met it in release 1.2's fourth build) and stands in
``signoff/pending`` as the project's own row ``own:stitch`` (README, Closed and open).
