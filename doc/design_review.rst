Design review
=============

The plan was reviewed before any RTL was written, and a second set of cases was worked through
the plan later. Each finding below has its failing case, the fix that the specification now
carries, and the test or run that shows it. The state column says what has been run; a row stays
open until its test passes on the current RTL or layout.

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
