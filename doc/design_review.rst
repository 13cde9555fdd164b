Design review
=============

The plan was reviewed before any RTL was written, and a second set of cases was worked through
the plan later. Rows R18 to R22 come from the review of the release 1.2 plan (release 1.2 design
note), which also raised the target for routed clock wire on Metal4 and Metal5 from 80% to 95%,
since pin access took only 1.2 of release 1.1's 136 mm; R23 and R24 are hazards of the release
1.2 clock gates found on reading the design note against the specification (Clocks, Test mode)
when these rows were written; R25 and R26 were found in the release builds of 1.2, R27 in a
bench case against release 1.2's RTL, and R28 in release 1.2.1's GDS. Each finding below has its failing case, the fix that the specification now carries,
and the test or run that shows it. The state column says what has been run; a row stays open
until its test passes on the current RTL or layout.

Severity: high means wrong data or a broken interface in normal use, medium a wrong result in a
corner that a host can reach, low a budget or bookkeeping fault.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 20 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - One target of 100 LSB over 200 LSB background: after 16 periods the transform at the
       target's lag is -822,400 and -3,200 elsewhere, so the clamp at 0 leaves an all-zero
       report. The transform maps chip 1 to -1.
     - high
     - The out-gather negates before the clamp: CORR = scale(-XF), in the RTL and the model.
     - Model self-test of the sign; bench run ``single``: the report peaks, positive, at the
       model's bins.
     - bench passes (run ``single``, e933553)
   * - R2
     - A return from 1 km (about 667 chips) fills the first period of record 0 with chips that
       were never sent: the peak is about 4% low and the sidelobes grow.
     - medium
     - The first period after record start is sent and not accumulated.
     - Bench run ``far``: a target beyond 900 chips; record 0 equals the model's periodic
       result, which the generator asserts.
     - bench passes (run ``far``, e933553)
   * - R3
     - ``CTRL.RUN`` written while ``rst_core_n`` is held, or just after ``rst_cfg_n``, is
       acknowledged long before the first chip.
     - high
     - Such a write is answered with ``reg_err_o`` and no effect; ``rst_cfg_n`` clears the
       clk_core record state through a clk_core copy within its minimum length.
     - Bench runs ``reset_core``, ``reset_cfg``, ``reset_both``: RUN written in the first cycle
       after release gives the first chip within 4 cycles or an error response; a RUN write cut
       by the reset in each of 24 clk_smp cycles is refused exactly when its acknowledgement
       falls from the third clk_core edge after the fall of ``rst_core_n`` to the third after
       its rise, and ``CTRL.RUN`` and the chip agree after the reset.
     - bench passes (reset runs, sign-off bench run of 43af2ec)
   * - R4
     - ``rst_core_n`` falls just before the edge at which a table write presents its enables;
       the flops clear inside the macro's hold window and a wrong word is written.
     - high
     - Both edges of each reset are synchronised, the clocks never stop, and the SRAM address
       and data flops have no reset.
     - Bench reset runs assert each reset in each cycle of a table write and of a table read
       and read the whole table back, and pulse it from 8 random running states;
       ``make reset-random`` from random power-up states; sign-off ``crossings`` with an entry
       for each reset input.
     - bench passes (reset runs, sign-off bench run of 43af2ec); ``crossings`` passes in the
       whole sign-off run of a0ac9ad (``runs/signoff_final.rst``); ``make reset-random`` see
       R16
   * - R5
     - Beat 500 offered with ready low when ``rst_core_n`` falls: valid is withdrawn, stale beats
       follow, no ``rpt_last_o``, and the host joins two records.
     - high
     - An offered beat stays until taken; a cut record ends with a closing beat with
       ``rpt_last_o`` and ``rpt_abort_o``; the skid buffer is flushed.
     - Bench run ``reset_core`` with ready low and toggling; the report protocol checker runs
       in every bench run; the random-state pulses of the reset runs land on the report port
       one time in three.
     - bench passes (run ``reset_core``, sign-off bench run of 43af2ec)
   * - R6
     - A 1,024-word table load spans records, and a kernel written during an iteration mixes
       taps, so no model can predict the report.
     - medium
     - Table, kernel and ``SHIFT`` accesses only while the ranger is stopped and idle, otherwise
       an error response with no effect.
     - Bench run ``registers``: such writes get the error, and the next report equals the
       model's with the old table and kernel.
     - bench passes (run ``registers``, e933553)
   * - R7
     - Start latencies of 3, 3, 4 and 3 cycles over the four counter phases printed as 4 and
       passed.
     - medium
     - The bench releases the resets in each of the four counter phases, fails if the counts
       differ, and prints the spread; the goals bound the spread at 0.
     - Bench run ``phases``.
     - bench passes (run ``phases``: 2 cycles in each phase, spread 0, e933553)
   * - R8
     - A flop divider puts clk_core sinks 1.7 ns behind the divider, so the 3.0 ns insertion
       limit and the 0.6 ns skew to the capture registers cannot both hold.
     - high
     - Division by clock gates at one root on clk_smp; the counter registers are ordinary
       clk_smp sinks and all trees start within one cell delay.
     - The project's clock report from the routed database at every corner: insertion by sink
       class, skew per domain with the counter, arrival difference on cross-domain paths.
     - passes at every corner after the ECO stage: insertion at slow 2.37 ns (clk_smp sinks) and 2.78 ns (divided), skew 0.42 ns, cross-domain difference 0.37 ns, SRAM advance 0.13 to 0.21 ns (``make clock-report CLOCK_STAGE=eco``, a0ac9ad)
   * - R9
     - The counter's phase is random after power-up and the west edge carries only clk_smp, so a
       laser driver cannot tell which clk_smp edge starts a chip.
     - high
     - First fixed by ``seq_phase_o``; that port could not be sampled reliably (R13) and was
       replaced by the forwarded clock ``clk_core_o``.
     - Bench: ``seq_chip_o`` changes only after rising edges of ``clk_core_o`` and follows the
       LFSR; sign-off port budget on ``seq_*``.
     - bench passes (every run, e933553); the port budget passes sign-off's early check on the placed database
   * - R10
     - A ceiling of 64,000 cells allows 96,000 synthesised cells.
     - low
     - Not taken: synthesis settings alone move the count by half, so the locked figure is a
       ceiling at twice the estimate. The estimate of 32,000 is met through ``KERNEL_TAPS`` and
       stands as its own row in the table of targets.
     - Cell count at the first synthesis.
     - not taken
   * - R11
     - An auxiliary generated clock such as ``clk_core_g`` matches no exact name in the limits
       and fails for want of an uncertainty.
     - low
     - The limits match ``clk_smp*``, ``clk_core*``, ``clk_cfg*`` and ``scan_clk*``.
     - ``signoff run --early`` on both modes' constraints in CI.
     - passes sign-off's early check in both modes on the placed database (2854f55)
   * - R12
     - The goal on the spread over runs could not fail when only the largest count was printed.
     - low
     - See R7: the within-run spread figure and its goal.
     - Bench run ``phases``.
     - bench passes (run ``phases``, e933553)
   * - R13
     - ``seq_phase_o`` changes about 3 ns after a clk_core edge at the slow corner; with the
       4.5 ns allowed outside, a clk_smp driver sampling at 5 ns sees it late on a slow die and
       early on a fast one, so the inferred chip boundary moves by one range bin.
     - high
     - ``clk_core_o``, taken from the clk_core tree at the chip register's depth, replaces
       ``seq_phase_o``; the driver takes ``seq_chip_o`` on it, with the same 4.5 ns budget.
     - Bench checks ``seq_chip_o`` against ``clk_core_o``; sign-off times ``seq_chip_o``
       against the forwarded clock.
     - bench passes (every run, e933553); ``seq_chip_o`` is timed against ``clk_core_o`` in the constraints, which pass sign-off's early check; routed timing is open
   * - R14
     - ``rst_core_n`` when the header and 1,021 data beats are taken and the 1,022nd is
       offered: that beat and the closing beat make 1,024 beats with the last in place, and
       the host stores the abort word as two bins of a good record.
     - high
     - A separate ``rpt_abort_o``, valid with ``rpt_last_o``, marks the closing beat; no closing
       beat follows an offered beat that already carries ``rpt_last_o``.
     - Bench run ``abort_last``: the reset with the 1,022nd beat offered, and with the last
       beat offered.
     - bench passes (run ``abort_last``, e933553)
   * - R15
     - The host clears ``CTRL.RUN`` in period 8 and sets it 20 clk_cfg cycles later: letting
       the record finish breaks the 4-cycle start, stopping at once loses a record where the
       plan said none is lost.
     - medium
     - Clearing ``CTRL.RUN`` stops the sequence at once and discards the partial record;
       completed records drain; setting it again starts a new record with the normal latency.
     - Bench run ``stop_start``, which also clears ``RUN`` with the acknowledgement 2 clk_core
       edges before, at and after the edge that shows the last chip of record 0: the record is
       reported exactly when that chip was sent.
     - bench passes (run ``stop_start``, sign-off bench run of 43af2ec)
   * - R16
     - Both resets low from time 0 and released at their minimum length, from a random
       power-up state in the two-state simulation: ``STATUS`` reads ``BUSY`` (seed 2) or
       ``DECONV_DEPTH`` a random value (seed 33). The deconvolver's clock gate stays closed
       while the record reset is in effect, so its registers see neither a clock edge nor a
       falling reset edge. Found by the reset test, not by the plan review.
     - low
     - The deconvolver's and the correlator's clock gates open while the record reset is in
       effect, as the report unit's and the register block's do (RTL commit named in the run
       record of release 1.0). In silicon the asynchronous clear acts on its level either way.
     - ``make reset-random`` (``held`` runs).
     - failed on seed 2 at 43af2ec; after the fix the 8 runs of ``make reset-random`` and a
       sweep of seeds 1 to 40 (80 runs, ``tests/reset_random/run.py --seeds 40``) pass
   * - R17
     - Release 1.1 (header carries ``SHIFT``): ``rst_cfg_n`` sets ``SHIFT`` to 8 on the clk_cfg
       edge at which it takes effect, and its clk_core copy aborts the record one clk_core edge
       later. A header that enters the beat FIFO in that cycle carries 8 for a record computed
       with another shift. Found by the ECO plan's reading of the RTL (release 1.1 design note).
     - low
     - None needed: the record is aborted at the next edge, the FIFO pointers clear, and a record
       cut by ``rst_cfg_n`` gets no closing beat, so the header never reaches the port. The
       specification (Report) says so.
     - Bench run ``reset_cfg`` of release 1.1: ``rst_cfg_n`` alone in mid-record at ``SHIFT`` 7,
       then a record whose header must carry 8; every header of every run is checked against
       the last ``SHIFT`` written.
     - bench passes (release 1.1 whole run of 525b0dd, ECO configuration)
   * - R18
     - Release 1.2's new clock gates against the tree's budgets: one gate level under the unit
       gates (an ``sg13g2_slgcp_1`` driving a buffer) adds about 0.4 to 0.5 ns of insertion at
       slow, against 0.12 ns left to clk_core's planned 3.0 ns, 0.14 ns of skew margin and
       0.22 ns of cross-domain margin in 1.1; the tree builder balances to the latest sink, so
       skew or arrival fails. Found in the review of the release 1.2 plan.
     - high
     - No new gate level: every bank gate is a root gate, clocked by its domain's root clock,
       with the unit gate's enable AND the bank's load condition; every gate outside
       ``u_clocks`` stands in the gate block beside the clock root (``flow/floorplan.tcl``,
       844c71c). The tree builder builds each gate's tree on its own and does not balance them,
       so the tree stage's step GATED TREES (``flow/cts.tcl``, b84ba61) puts delay cells between
       each early gate and its driver, and the SRAM clock pins stay on the free clk_core tree.
     - The project's clock report at three corners, first on a tree-stage trial before the first
       full run (``make clock-report CLOCK_STAGE=cts``), then after the ECO stage in ``make
       signoff``.
     - Trial of b84ba61 on 8bf2cdc's placement, tree stage: skew clk_core 0.550 ns, clk_cfg
       0.219 ns, cross-domain 0.463 ns (scan pins 0.544 ns), insertion clk_core 2.871 ns, all
       within the limits at three corners; SRAM clock advance outside 0.1 to 0.3 ns on 2 of 10
       pins (``u_mem_acc0`` A_CLK +0.022 ns, ``u_mem_perm`` +0.371 ns). Release run (release build of 8e580a4 (make signoff at f44ebbe), routed): skew within 0.6 ns at typical and fast and in clk_cfg and clk_smp at slow, cross-domain within 0.6 ns at every corner (0.582 ns at slow on scan pins), but clk_core at slow misses: insertion 3.090 ns against 3.0 ns, skew 0.614 ns against 0.6 ns, and 7 of 10 SRAM pins 0.040 to 0.089 ns ahead. Third release build (fb83761, make signoff at c64cb2b): the report passes at every corner, clk_core insertion 2.800 ns, skew 0.489 ns, cross-domain 0.410 ns at slow, every SRAM pin within 0.1 to 0.3 ns (R25); closed
   * - R19
     - The power target of release 1.2 was first measured over the whole workload run, which is
       mostly start-up and drain: there the correlator and deconvolver work about 40% of the
       time against about 77% in sustained running, so savings in idle units count twice over,
       and 10% of 31.39 mW needs about 1,000 flip-flops idle in every cycle at about 3 uW each.
       Found in the review of the release 1.2 plan.
     - low
     - Power over a window of sustained records (338,407.5 to 934,537.5 ns, found on the RTL by
       ``tests/power/window.py``) for 1.1 and 1.2 alike, with the whole saving budgeted by named
       change (design note, Changes and budget). ``signoff/hinterland_lwr.toml`` carries the
       window (``[power]``) and the goal ``power_mw`` at most 38.5; ``make power-whole-run``
       gives the whole run's figure beside it.
     - Sign-off's power check with that window on release 1.1's database and on 1.2's.
     - Release 1.1 (525b0dd's release build, sign-off's power check): 44.226 mW over the window,
       31.392 mW over the whole run (power plan, Runs S and W). Release 1.2 (release build of 8e580a4 (make signoff at f44ebbe)): 36.040 mW over the window against the goal of 38.5 mW, 23.853 mW over the whole run (``make power-whole-run``); third release build: 35.467 mW and 23.296 mW
   * - R20
     - Gated banks keep random state after reset: a bank with an asynchronous reset or a
       synchronous clear behind a gate whose enable comes from random power-up state sees no edge
       while its reset acts, as R16 found for the deconvolver's gate. Found in the review of the
       release 1.2 plan.
     - high
     - Every gate below the root opens on every condition that changes its bank, synchronous
       clears included, and while its domain's reset or the record reset acts (specification,
       Clocks; f6b1290).
     - ``make reset-random`` over seeds 1 to 40 on the 1.2 RTL (80 runs, ``falling`` and
       ``held``), in CI and in ``make signoff``.
     - 80 of 80 runs pass on the RTL of f6b1290 and of 0549a9b. On a scratch copy of 0549a9b's
       RTL with the reset term taken out of ``u_deconvolver.u_depth_gate``'s enable, 8 of 80
       runs fail, all ``held`` (seeds 2, 6, 15, 24, 28, 29, 33, 36), each with ``register 005
       reads ..., expected 00000000`` (``DECONV_DEPTH``; ``tests/reset_random/run.py --rtl
       COPY --seeds 40 --threads 1``, 353 s). Release run (release build of 8e580a4 (make signoff at f44ebbe)): ``make reset-random`` 80 of 80 runs pass
   * - R21
     - The first scan fix of the release 1.2 plan repeated the current flow: the chains were
       already stitched after global placement in ``execute_dft_plan``'s order with domains
       mixed; the worst stitch (+0.225 ns) ran 834 um from the ``scan_in[6]`` port buffer, and
       spans measured from the driving pin hid stitches split by repeaters. Per-domain chains
       would start with a 2,000 um stitch to the east. Found in the review of the release 1.2
       plan.
     - low
     - The chains are stitched again after global placement and again after detailed placement
       and repair, domains mixed, each chain a ring out from its west ``scan_in`` and back to
       its ``scan_out`` (``flow/scan_order.py``, ``flow/scan_stitch.tcl``; 2e06ae1, 9ab11bd).
       Spans count from the previous scan flop or port, through buffers.
     - ``make functional-paths``: every stitch through buffers, failing over 400 um
       (``FLW-0092``); the worst setup path at slow in each mode.
     - Run of 9ab11bd (to the detailed route): longest stitch 363 um placed and routed, none over
       400 um; the worst setup path at slow in func and shift not a stitch at placement, tree
       stage and global route. Release run (release build of 8e580a4 (make signoff at f44ebbe)): 3,414 stitches, none over 400 um, longest 311.2 um routed (``runs/timing_functional_eco.txt``); the worst setup path at slow is the clk_core reset synchroniser to ``u_deconvolver/est_record_o[10]`` in functional mode and ``rst_cfg_n`` to its synchroniser in shift mode, not a stitch. Third release build (fb83761, make signoff at c64cb2b): none over 400 um, longest 310.4 um routed; but the worst setup path at slow in functional mode is the first stitch of chain 4, ``scan_in[4]`` to ``u_mem_acc0/wr_data_q[1]``, 0.439 ns, through two ``sg13g2_dlygate4sd3_1`` of the flow's hold repair. Fix (a58501c): the ECO stage takes the earlier stages' hold cells off each chain's first and last stitch and gives each the smallest cell that meets each round's hold margin (``flow/eco.tcl``, CHAIN ENDS; ``FLW-0171`` seen to fail on a database without a ``scan_out`` port buffer). Fourth release build (a58501c, make signoff and make release at a680959): none over 400 um, longest 310.4 um; the worst setup path at slow in functional mode is ``u_deconvolver/backward_high[0][89]``, 0.800 ns, the first stitches following from 0.89 ns (``report_checks`` on the ECO database with the views stage's slow SPEF), and in shift mode ``rst_cfg_n`` to its synchroniser; closed
   * - R22
     - Spare cells too few and unconnected for a metal-only change: 1% of the logic cells spread
       by area leaves about 15 spares near the report unit, where 1.1's change needed 36 cells;
       a spare flop with no clock leaf or chain would become an unbalanced sink or an untested
       flop when used. Found in the review of the release 1.2 plan.
     - low
     - Spare density set from a change of 1.1's size within 400 um anywhere in the band: 44
       clusters of 35 cells on the trial floorplan, 32 on the two-row floorplan of the release (``flow/spares.tcl``, ``doc/spares.rst``). Each spare flop hangs on
       its local domain's root net before the tree is built, so that it lands on a clock leaf,
       and is a scan flop on the chains.
     - ``make spares-check`` (in CI); the clock report counts the spare flops; sign-off's
       structure, equiv and lvs with them.
     - Build of bc751e0: spares-check PASS on the placed, tree and finished databases; the tree
       stage's clock report counts 40 spare flops among 3,127 clk_core registers and 4 among 265
       clk_cfg ones, PASS at three corners; lvs, structure and equiv PASS on the finished
       database with no allowance (``doc/spares.rst``, Results). Release run (release build of 8e580a4 (make signoff at f44ebbe)): 32 clusters on the two-row floorplan, a change within 379.7 um of any point; structure, equiv, rtl and lvs pass; the routed netlist's scan flush passes with the spare flops on the chains
   * - R23
     - Clock gates' enable timing: a root gate's enable must settle before the gate's clock
       edge at the band centre, and the bank gates' enables are up to 25 cells deep
       (``u_mem_est0.u_input_gate``, from ``u_deconvolver.cycle[7]``; ``runs/gate_enables.txt``,
       ``make gate-enables`` on ``make synth`` at 0549a9b). An enable that misses its setup
       clips a clock pulse or passes one in the wrong cycle. Found on reading the design note
       (Gate level, Enables) against ``runs/gate_enables.txt``.
     - high
     - The gates stand in the gate block beside the clock root, where their clock arrives at
       about 0.6 ns at slow while the enables' registers are clocked at about 2.6 ns (design
       note, Gate level). Sign-off's timing holds every gate's enable to its clock-gating check
       (``slack``: setup, hold, gating) in both modes at every corner.
     - Sign-off's ``slack`` check, gating items, in the release run.
     - Release run (release build of 8e580a4 (make signoff at f44ebbe)): ``slack`` 36 of 36 items pass in both modes at every corner, gating included
   * - R24
     - Scan with gated banks: a bank whose gate stays closed in shift mode breaks its chain,
       since its flops see no ``scan_clk`` edge. With 45 more gates, every one must open in
       shift. Found on reading the specification (Test mode) against the new gates.
     - high
     - Every gate's test enable is ``scan_en``, so all 58 gates at 5 taps are open in shift
       (specification, Test mode; f6b1290).
     - ``make bench-probes``, run ``shift``: every clock gate found in the RTL must pulse once at
       each ``scan_clk`` rising edge; ``make scan-flush`` shifts a pattern through every chain
       of the netlist.
     - RTL of 0549a9b: 58 gates in ``shift``, 12 of 12 runs pass. The pulse check failed on a
       unit gate with its test enable inverted (``u_correlator.u_clk_gate``, RTL of c9c4f5f:
       ``pulsed 0 times at 32 scan_clk rising edges``) and on a bank gate, on a scratch copy of
       0549a9b's RTL with ``u_deconvolver.u_depth_gate``'s test enable inverted (runs ``shift``
       and ``phases``: ``PROBE clock gate u_deconvolver.u_depth_gate pulsed 0 times at 32
       scan_clk rising edges in shift mode``). Release run (release build of 8e580a4 (make signoff at f44ebbe)): ``make bench-probes`` 12 of 12, and ``make scan-flush`` on the routed netlist passes, 8 chains of 403 to 449 flops
   * - R25
     - Clock balance on placement estimates: the tree stage balances the gated trees and sets
       the SRAM clock pins on placement estimates, and routing moves arrivals by different
       amounts, so a tree stage that passes the clock report can fail it routed. Routed, the
       deconvolver's tree gained about 0.32 ns at slow against 0.25 ns for the small gated
       trees, and the SRAM pins with delay cells came out -0.01 to +0.13 ns further ahead of
       their registers than estimated. Found in the first release build of 1.2 (clk_core
       insertion 3.090 ns, skew 0.614 ns, 7 of 10 SRAM pins 0.040 to 0.089 ns ahead) and the
       trials after it.
     - high
     - The builder's own tree at the trunk end goes and the trunk has two buffers (0.3 ns of
       every domain's insertion); the gated trees are set 0.05 ns and clk_cfg 0.15 ns short of
       the deconvolver's tree; the SRAM pins aim at 0.12 ns ahead at the tree stage, judged on
       whole-design estimates, and the ECO stage trims them on the routed database's extraction
       to 0.12 to 0.25 ns ahead and to no more than 0.57 ns before the latest clk_core register
       (``flow/cts.tcl``, ``flow/eco.tcl``; specification, Clocks).
     - ``make clock-report CLOCK_STAGE=eco`` at three corners in ``make signoff``; the ECO
       stage's FLW-0156 lines give each SRAM pin before and after the trim.
     - Trials on the release placement: with the SRAM target at 0.2 ns the routed skew was
       0.682 ns (six pins over 0.3 ns); with two trunk buffers and 0.14 ns, routed clk_core
       insertion 2.814 ns, skew 0.491 ns, SRAM advance 0.152 to 0.222 ns. Second release build
       (9bb9a63, three trunk buffers, no trim): after the ECO stage clk_core insertion 2.965 ns,
       skew 0.512 ns, and ``u_mem_acc0``'s pins 0.067 ns ahead, so the report failed; the trim
       was written for that. Third release build: (clone of fb83761, fast-forwarded to c64cb2b): after the ECO stage the report passes
       at slow, typical and fast: clk_core insertion 2.800 ns, skew 0.489 ns, every SRAM pin 0.1
       to 0.3 ns ahead (the trim replaced one delay cell ahead of ``u_mem_acc0``'s A_CLK in the
       first pass and changed nothing in the second), cross-domain 0.410 ns at most. Sign-off's
       ``clocks`` check found the clock slew on the two phase-counter flops at 152.93 ps against
       150 ps at typical, on a clk_smp leaf 860 um long (R26). Fourth release build (a58501c,
       make signoff at a680959): the report passes at every corner, clk_core insertion 2.805 ns,
       skew 0.483 ns, cross-domain 0.346 ns at slow, every SRAM pin within 0.1 to 0.3 ns (the
       trim changed none), and sign-off's ``clocks`` check passes; closed
   * - R26
     - A register far from its leaf buffer: the tree builder's clusters hung the two
       phase-counter flops, which stand beside the dividing gates at the band centre, on a
       clk_smp leaf whose ``sg13g2_buf_16`` stood 860 um west among capture registers, and the
       clock slew at their pins reached 152.93 ps at typical against sign-off's 150 ps. Found by
       sign-off's ``clocks`` check in the third release build of 1.2; the first build, with
       another tree, passed it.
     - medium
     - The tree stage gives a register more than 400 um from its leaf buffer and within 100 um of
       the gate driver at its tree's root a leaf of its own, an ``sg13g2_buf_4`` beside it fed
       from that driver's net through delay cells that bring it to its clock's mean arrival at
       slow (``flow/cts.tcl``, FAR REGISTERS; specification, Clocks). A general split of every
       far leaf pin, tried first, moved 27 nets and raised the scan pins' cross-domain difference
       to 0.598 ns at the tree stage, and was not taken.
     - Sign-off's ``clocks`` check (slew at every clock pin) in ``make signoff``; the tree
       stage's ``FLW-0167`` line names each register moved.
     - Fourth release build (a58501c, make signoff at a680959): ``FLW-0167`` moved the two
       phase-counter flops alone, with one delay cell, 0.058 ns before the clk_smp mean at the
       tree stage; routed they arrive 0.097 ns before the latest clk_smp register at slow, and
       ``clocks`` passes 16 of 16 items (sign-off's ``clock_slew_ps`` 101.1); closed
   * - R27
     - A record cut by ``rst_core_n`` while a beat waits on the report port with ready low:
       ``STATUS.BUSY`` read 0 while the reset was in effect and 1 after it, until the closing
       beat was taken, so ``SHIFT``, kernel and table accesses were taken in the reset and
       refused after it. The report unit's busy flop was a clk_core flop on the record reset,
       loaded from the port's clk_cfg state, which only ``rst_cfg_n`` clears.
     - medium
     - The report unit's clk_core busy flop holds only the record's clk_core part (full bank,
       beat FIFO); the port's clk_cfg terms (beat offered, skid entry, record open, closing beat
       to come) join its busy output beside it, where the register block's clk_cfg sample sees
       them (``rtl/lwr_report.sv``, BUSY; interface, Report port).
     - The bench's run ``reset_core``, task ``busy_through_cut``: ``STATUS`` and ``SHIFT`` in the
       reset, after the release and after the closing beat.
     - On release 1.2's RTL the run failed (``STATUS reads 00000004 in rst_core_n with a cut
       record's beat offered``); with the fix all 12 bench runs pass with the probes bound in
       (``tests/probes/run.py``). Release 1.2.1's release build (clone of e7272a2): the run
       passes on the RTL and, in sign-off's ``gatesim``, on the synthesised and routed
       netlists; ``make signoff`` ``SIGNOFF PASS``; closed
   * - R28
     - Antenna ratios at the SRAMs in the GDS: on release 1.2.1's ECO GDS, with the macros' own
       metal and gates, four net pieces at SRAM inputs of ``u_mem_acc0`` and ``u_mem_acc1``
       were over the kit's limit of 200 on Metal2 (240.9, 211.4, 206.3, 204.3); the first lies
       under ``u_mem_acc0``'s pins ``B_BIST_ADDR[9]`` and ``B_ADDR[9]``, where the fault report
       on 1aaa525 named ``B_BIST_ADDR[9]`` at 242. ``check_antennas`` and sign-off's antenna check
       judge an SRAM pin by its abstract and passed; a driver joined to the net only on a
       higher metal protects nothing below that layer.
     - high
     - A diode of its own beside every SRAM input pin and every gate that an SRAM output
       drives, after the global-route stage's repair and after each ECO round
       (``flow/macro_diodes.tcl``; specification, Floorplan).
     - ``make antenna-gds`` on the ECO GDS, in ``make signoff``; ``FLW-0183`` in the
       global-route and ECO stages.
     - On release 1.2.1's ECO GDS (rebuilt from 1aaa525, its database equal to the release
       build's) the check failed with the four pieces. Release 1.2.2's release build: 2,156 pins
       with a diode each, the farthest 27.1 um; no piece at an SRAM over 200, and one piece at a
       standard cell standing at 200.3 on Metal3, within the 220 that the fault report lets
       stand (``signoff/pending``, ``own:antenna``); ``make signoff`` ``SIGNOFF PASS`` with every
       own check; closed for the SRAMs
