# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

![Routed layout](runs/routed.png)

The picture is release 1.0.1's routed layout (`make route-report`); release 1.1 changes 71 cells
of it beside the report FIFO.

## Release 1.1

Release 1.1 is commit 525b0dd (tag `v1.1`). Its report header beat carries the correlation shift
with which the record was computed in bits [6:2], where 1.0 and 1.0.1 send 0, so that a record
can be scaled downstream of the host bridge without a register read. Nothing else at the ports
or in the register map changes. It is a functional ECO on release 1.0.1's routed database, and
both releases are signed off from one clean build (`runs/release_1_1.rst`): a fresh clone with an
empty build folder ran `make signoff`, with `SIGNOFF PASS hinterland_lwr: 31 passed` for release 1.0.1's configuration and `SIGNOFF PASS hinterland_lwr_1_1: 31 passed` for 1.1's (94 minutes on 8 threads), and every own check on both
databases passed; `make release` then gave `SIGNOFF PASS hinterland_lwr: 31 passed` and `SIGNOFF PASS hinterland_lwr_1_1: 32 passed` (16 minutes).

What changed from 1.0.1, and why:

- **The change.** `eco/rtl.patch` adds the report unit's `shift_i` input from the `SHIFT`
  register and puts it in the header. `eco/model.patch` and `eco/tb.patch` change the model, the
  cases and the bench to match. The frozen RTL, model, cases, bench, constraints and stage scripts
  of 1.0.1 stay as they are, and `make` still rebuilds 1.0.1's database with the digests of
  `runs/stage_digests_release_1_0_1.txt`. `make eco-1.1-source` applies the patches to a copy
  under `build/eco_1_1/src`.
- **Why the field is right.** `SHIFT` can be written only while the ranger is stopped and idle,
  and `STATUS.BUSY` stays 1 from the accumulator's full bank to the record's last beat. In the one
  clk_core cycle after `rst_cfg_n` has set `SHIFT` to 8 and before its clk_core copy aborts the
  record, a header made then is discarded with the record (specification, Report; design review
  R17).
- **The ECO** (`make eco-1.1`, plan in `doc/eco_1_1.rst`). The patched copy is synthesised.
  `flow/eco_cones.py` compares the two syntheses' register input functions on random patterns,
  finds exactly the plan's 20 registers (the report FIFO's header bits [6:2]), and takes their
  cones into the routed database. It reuses gates whose function a start net already computes
  and sweeps the dead ones. The new cells are legalised with every start cell locked, and only
  the nets without wires are routed; fill and GDS follow. The trials found three tool traps,
  each now handled in the stages and checked: extraction re-stores wires that the router then
  rejects (DRT-1010); the global router's incremental mode left new nets unguided and open; and
  joining a repaired buffer tree at its root broke the fanout limit.
- **ECO sign-off.** `signoff/hinterland_lwr_1_1.toml` includes the same locked limits, runs the
  patched bench, coverage and mutants on the patched RTL, and proves the ECO netlist against the
  patched synthesis (`equiv`) and RTL (`rtl`). Its `[frozen]` table keeps 1.0.1's ports, pins,
  pin order, outline, clock tree and placement, with the 35 removed cells excepted. Its goals
  are the plan's targets: 36 cells added, 35 removed, none resized or moved, and at most 160 nets rerouted, against 36, 35, 0, 0 and 152 measured.
- **Tests of the change.** Every header of every run is checked against the last `SHIFT`
  written. `stop_start` runs records at `SHIFT` 0, 31 and 8, and `reset_cfg` cuts a record with
  `rst_cfg_n` alone and then checks that the next header carries 8. The 1.0.1 bench fails on the
  patched RTL (`header a500001c is malformed`), and the new checks fail on scratch RTL with a
  wrong field (doc/verification.rst, Release 1.1).
- **Views.** 1.1's LEF and Liberty models are committed in `views/1.1/`, beside 1.0.1's in
  `views/`. The LEF is byte for byte 1.0.1's, and the models differ by less than 1 ps. Each
  configuration's `rebuilt` check compares its own (doc/integration.rst, Release 1.1).
- **Release 1.0.1 on a second machine.** A clean build of 9e65053 on a second machine of the same
  kind (an Intel Xeon, where 1.0.1 was built on an AMD EPYC) gave `SIGNOFF PASS hinterland_lwr:
  30 passed` with `lock` and `rebuilt` 7 of 7 and every own check passing. Every database,
  netlist, DEF, Liberty model and the LEF equal `runs/stage_digests_release_1_0_1.txt`. Only the
  GDS, SPEF, flat SDC and clock-report files differ, the files that carry a date; the GDS was not
  compared beyond its digest, and `make release` was not run there.

### What 1.1 contains

| part | where | made by |
|---|---|---|
| release 1.0.1's RTL, bench, model, cases, constraints and stage scripts | as in 1.0.1 | unchanged |
| the change to RTL, model and bench | `eco/*.patch` | hand-written; `make eco-1.1-source` applies them to a copy |
| ECO stages | `flow/eco_cones.py`, `flow/eco_1_1_*.tcl`, `Makefile` (`eco-1.1`) | `make eco-1.1` on 1.0.1's ECO database |
| abstract LEF, Liberty models of both modes at slow, typical and fast | `views/1.1/` (committed, generated) | `make eco-1.1-views`, checked by `make eco-1.1-views-check` and by sign-off's `rebuilt` |
| GDS, netlist, SPEF and flat SDC per corner, clock-tree report | `build/eco_1_1/views/` (not committed) | `make eco-1.1-views` |
| stage digests of both releases | `runs/stage_digests_release_1_1.txt` | `make digests` |
| sign-off configurations | `signoff/hinterland_lwr.toml` (1.0.1), `signoff/hinterland_lwr_1_1.toml` (1.1) | `make signoff`, `make release` |

### Closed and open

Nothing stands in a pending list. The margins of 1.1 are those of 1.0.1: hold in functional mode
at the fast corner, +0.068 ns at an SRAM data input (an estimate: the kit's fast SRAM models are at
-55 C), and setup at the slow corner, +0.225 ns on a scan stitch into clk_core. The new path from
the `SHIFT` register to the header bits has setup +6.412 ns at slow and hold +0.549 ns at fast (`runs/timing_eco_1_1_new_path.txt`).

Open, with their reasons:

- Setup at the slow corner is +0.225 ns, on scan stitches of up to 1,061 um whose order comes
  from `execute_dft_plan`. The worst functional endpoint has +0.366 ns in 1.1 and +0.382 ns in
  1.0.1 (`runs/timing_functional_eco_1_1.txt`, `runs/timing_functional_eco.txt`): the same
  deconvolver endpoint, 16 ps less after the ECO's route: 3 ps of launch clock and 12 ps on two
  gate stages of the path (`u_deconvolver/_46519_`, `_46530_`). The router's rework of
  neighbouring nets is the likely cause; it was not confirmed. The ECO repairs no setup.
- Five mutants survive the bench in sign-off's runs of both releases (27 of 30 and 18 of 20
  caught, the same survivors). None lies in the header logic. `make bench-probes` catches three;
  the other two are redundant terms (doc/verification.rst). Other seeds left two survivors in the
  report unit's older control logic, which were not worked on.
- 54% of the routed clock wire lies on Metal2 and Metal3, because the global router gives the
  clock layer range only to non-leaf clock nets (`runs/clock_layers.rst`). The fix changes the
  layout and waits for the next implementation release.
- The clock plan's design figures are exceeded at the slow corner while the limits hold.
- The Liberty models are nominal: `write_timing_model` leaves out the block's 5% derates and
  clock uncertainty (doc/integration.rst, Hand-off views).
- The tree stage's SRAM clock trials' 0.04 ns estimate difference was not explained.
- The ECO's `nets_rerouted` bound was raised from 124 to 160 before the release run, because the
  first figure came from a faulty trial (doc/eco_1_1.rst, ECO targets).
- The hold stage's delay-cell insertion has never run, since no changed path came near its margin.

## Release 1.0.1

Release 1.0.1 is commit 9e65053 (tag `v1.0.1`). It is signed off from one clean build: a fresh
clone with an empty build folder ran `make signoff` (82 minutes on 8 threads), which ended
`SIGNOFF PASS hinterland_lwr: 30 passed` with every own check passing, and `make release`
(14 minutes), which ended `SIGNOFF PASS hinterland_lwr: 31 passed` (`runs/release_1_0_1.rst`).
The RTL is release 1.0's (8acaf7b), and every stage output equals release 1.0's, so the layout
above and the committed views in `views/` are unchanged. The stage digest table is
`runs/stage_digests_release_1_0_1.txt`.

What changed from 1.0, and why:

- **The build repeats across machines.** A clean build of release 1.0 on a second machine of
  this kind failed `rebuilt`, because its tree database differed. The tree stage placed the two
  clock-phase counter registers in the order of their database handles, which spell heap
  addresses and move with the environment and paths. They are now placed in name order
  (1f2ac9c). A rebuild of 1f2ac9c in another folder with a larger environment, and the release
  build, both equal release 1.0 stage by stage (`runs/rebuild_1_0_1.rst`). Make records the
  MD5 of every stage's outputs (`make digests`).
- **`make signoff` reports everything.** It runs sign-off, the views checks, the clock report,
  the four-state check, `make reset-random`, `make bench-probes`, the scan flush,
  `make functional-paths` and the digest table whatever each gives, and fails at the end if any
  failed.
- **Bench.** A new `shift` run checks the forwarded clocks in shift mode, and `DECONV_DEPTH` is
  checked exactly. `make bench-probes` catches three of the surviving mutants by hand-applied
  mutation (doc/verification.rst). Sign-off's counts are unchanged (27 of 30, 18 of 20), because
  its bench may not reach inside the block.
- **Leaving shift mode.** The first release attempt (a fresh clone of 4f33c7e) failed `gatesim`:
  the `shift` run failed on the routed netlist 5 ns after `scan_mode` fell. Shift mode holds the
  resets inactive and the chains load the reset synchronisers too, so each reset takes effect
  only by the second edge of its clock after the exit, or at once away from an edge, and the
  bench started its monitors right after the exit. The specification (Test mode) and the
  integration notes now say how shift mode is left, and the bench counts the resets from the
  exit (9e65053).
- **Records from the 1.0 layout.** Functional-endpoint margin: clk_core +0.382 ns, against the
  +0.225 ns scan stitch (`runs/timing_functional_eco.txt`, doc/integration.rst). Clock wire on
  Metal2 and Metal3: the global router gives the clock layer range only to non-leaf clock nets
  (`runs/clock_layers.rst`). Placement congestion lies between the inner SRAMs
  (`runs/congestion.rst`). `runs/clock_report_cts.txt` and `runs/clock_report_route.txt` are
  regenerated from the rebuild.

### What 1.0.1 contains

| part | where | made by |
|---|---|---|
| RTL | `rtl/`, `design.json`; commit 8acaf7b (f04b2e3 with the reset fix of design review R16) | hand-written |
| constraints | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/environment.sdc` | hand-written |
| flow | `Makefile`, `flow/` (stage scripts as of 1f2ac9c) | `make` from synthesis to the ECO stage |
| abstract LEF, Liberty models of both modes at slow, typical and fast | `views/` (committed, generated; equal to release 1.0's) | `make views`, checked by `make views-check` and by sign-off's `rebuilt` |
| GDS, netlist, SPEF and flat SDC per corner, clock-tree report | `build/flow/views/` (not committed) | `make views` |
| stage digests | `runs/stage_digests_release_1_0_1.txt` | `make digests` |
| sign-off configuration and locked limits | `signoff/` | sign-off runs `make signoff`, `make release` |

### Closed and open

1.0.1's open items are those of 1.1 above, less the change itself, the ECO's own items and the
second-machine build, which has since been run.

## Release 1.0

Release 1.0 is commit 0ebbe95 (tag `v1.0`): RTL of 8acaf7b, the flow's stage scripts of 3833ae0
and the hand-off views in `views/`. From one clean build, `make signoff` ended `SIGNOFF PASS
hinterland_lwr: 30 passed` and `make release` `SIGNOFF PASS hinterland_lwr: 31 passed`
(`runs/release_1_0.rst`). Its views were signed off on the machine that built it; release 1.0.1
makes the build repeat elsewhere with the same result. Closed in 1.0: the flow's timing
correlates with sign-off's (`runs/correlation.rst`); `make views` writes and reads back the
hand-off views; the reset and access tests of the requirements found that two clock gates stayed
closed during the record reset (design review R16), fixed in the RTL; `runs/runs.csv` records
every run that decided something.

## Documents

- `doc/spec.rst`: the specification: units, numbers, memories, clocks, resets, test mode,
  floorplan, power grid and timing plan.
- `doc/interface.rst`: ports, registers, the register and report protocols, and the outcome
  wherever requests meet.
- `doc/units.rst`: the ports between units.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/eco_1_1.rst`: the plan of release 1.1's functional ECO and its targets.
- `doc/verification.rst`: the bench runs and the project's own checks.
- `doc/integration.rst`: clocks, resets, power and scan for the chip.

## Targets against measured results

Every figure is from the release 1.1 build (fresh clone of 525b0dd, empty build folder;
`runs/release_1_1.rst`), measured on the ECO database of 1.1 by its sign-off configuration,
unless the row says otherwise. In the same build, release 1.0.1's configuration gave the figures
of `runs/release_1_0_1.rst` on 1.0.1's database, whose stage outputs equal 1.0's, so the rows
taken from the release 1.0 build (`runs/release_1_0.rst`) hold for it.

| target | limit | measured | run |
|---|---|---|---|
| bench on the RTL, 12 runs | all pass | all pass, and all pass on the synthesised and routed netlists | release 1.1 whole run (`make signoff`), both configurations |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 | bench `workload`, same run |
| record start to first chip | 4 cycles or less | 2 | bench `phases`, same run |
| start latency spread over the four counter phases | 0 | 0 | bench `phases`, same run |
| deconvolver depth | 40 cycles or less | 28 | bench, `DECONV_DEPTH`, same run (exactly 28 at 5 taps, checked from commit 95bed91) |
| resets from random power-up states | every register at its reset value | 8 of 8 runs pass on each release's RTL (80 of 80 for seeds 1 to 40, at 8acaf7b) | `make reset-random` in the release 1.1 `make signoff` |
| line and branch coverage | 90% each | 98.7% lines, 97.9% branches | release 1.1 whole run |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in both runs of both configurations; survivors in doc/verification.rst | release 1.1 whole and release runs |
| cell count (estimate) | about 32,000 | 33,056 logic cells (38,904 with ABC's buffers and ties); 1.0.1: 33,058 (38,907) | patched synthesis in the release 1.1 run; `runs/cell_counts.txt` for 1.0.1 |
| cell ceiling | 64,000 | 38,904 | same synthesis |
| setup at placement, slow corner, ideal clocks | within 5% of each period | clk_smp +0.165 ns, clk_core +0.456 ns, clk_cfg +4.639 ns | `make report` on the release 1.0 build (`runs/timing_place_*.txt`); 1.1 keeps 1.0.1's placement |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | func: setup +0.225 / +1.019 / +1.434 ns, hold +0.161 / +0.099 / +0.068 ns (slow / typical / fast); shift: setup +4.497 / +4.690 / +4.806 ns, hold +0.305 / +0.166 / +0.081 ns; the same as 1.0.1 | release 1.1 whole run; the flow's figures (`runs/timing_eco_1_1_*.txt`) agree |
| the new path from `SHIFT` to the header bits | no negative slack | setup +6.412 ns slow, hold +0.549 ns fast; into the 20 changed registers +5.060 ns and +0.250 ns | `make eco-1.1-new-path` (`runs/timing_eco_1_1_new_path.txt`), on an ECO database equal to the release build's |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; slew 0.528 of 0.595 ns, capacitance 54.0 of 64 fF, fanout 8 of 8 (slow) | release 1.1 whole run |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | 2.43 ns and 2.88 ns (typical 1.58 and 1.87), as in 1.0.1 | `make clock-report CLOCK_STAGE=eco_1_1` in the release 1.1 `make signoff` (`runs/clock_report_eco_1_1.txt`) |
| skew within each domain | 0.6 ns or less | 0.46 ns (clk_core, slow) | same report |
| cross-domain arrival difference | 0.6 ns or less | 0.38 ns (slow), over 6,390 register pairs of functional data pins; clk_cfg to clk_core has 5,821, 20 more than 1.0.1, the new path's pairs | same report |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | 0.12 to 0.20 ns | same report |
| outline (goals of the limits) | die area at most 3,792,577 um2; width / height 1.49 to 1.51 | die 2,383.20 x 1,591.38 um (3,792,577 um2), ratio 1.498; core 2,363.04 x 1,568.70 um | release 1.1 whole run, `goals` |
| utilization | 56% at synthesis (outline set at freeze) | 56.0% at synthesis, 58.9% placed, 60.9% after the ECO stages | `make utilization` at freeze; `make report` on the release 1.0 build; release 1.1 whole run |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | signals and clocks on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2; the clock nets are 1.0.1's (136 mm of wire: 54% on Metal2 and Metal3) | release 1.1 whole run; clock wire by layer read from the release 1.0 ECO DEF |
| static IR drop | 3% or less per rail | 0.092% VDD (1.11 mV), 0.088% VSS, fed at the chip grid's crossings | release 1.1 whole run |
| DRC and LVS | no marker | 0 DRC markers of 862 rules (density not checked; SRAMs as black boxes); LVS clean | release 1.1 whole run |
| power, workload run, typical | reported | 31.4 mW | release 1.1 whole run |
| hand-off views | read back | LEF check and six model checks pass for each release | `make views` and `make eco-1.1-views` in the release 1.1 `make signoff` |
| ECO cells added, removed, resized, moved (plan) | 36, 35, 0, 0 at most | 36, 35, 0, 0 | release 1.1 whole run, `frozen` and `goals` |
| ECO nets rerouted (plan) | 160 at most | 152 | same |

`KERNEL_TAPS` was set from the first synthesis: with 6 taps the block synthesised to 37,162
logic cells (43,769 with ABC's buffers and ties), and each tap costs about 3,500 cells in the
deconvolver's multipliers. Five taps gives about 33,600 and seven about 40,700, so 5 is nearest
the estimate of 32,000; the synthesis with 5 taps gave 32,995 at c62ebfc, 33,050 at the
freeze RTL f04b2e3 and 33,058 at 8acaf7b (`runs/cell_counts.txt`).

## Tools

The project needs the installed `signoff` command (its sign-off: only `SIGNOFF PASS` is signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/hinterland_lwr.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its floorplan
and constraint checks, sign-off's early run on the placed database, the four-state check, the
resets from random power-up states (`make reset-random`), the bench with internal probes
(`make bench-probes`), the scan flush test and the spare cells check (`make spares-check`). It then makes release 1.1's patched copy and
runs its model tests, `signoff run signoff/hinterland_lwr_1_1.toml --only
lock,design,bench,coverage,mutants`, and the four-state, reset and probe checks on it
(`DESIGN=build/eco_1_1/src/design.json`), and closes with a count of passed and failed checks.

Other targets: `make cases` regenerates `tests/cases` from the model; `make synth`, `floorplan`,
`scan`, `pdn`, `spares`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `finish`, `gds`
and `eco` build the flow stage by stage under `build/`, each rebuilt when the content of its
inputs or its command changes (the thread count is part of the command: `NUM_CORES` is 8, and
another value rebuilds every stage); `make eco` ends with the routed timing of the ECO database at
every mode and corner (`runs/timing_eco_*.txt`), the flow's final figures; `make spares-check` holds the placed database to the spare
cells that the spares stage placed (`doc/spares.rst`) and `make spare-table` writes their position
tables (`doc/spare_positions.rst`) from a database; `make utilization`
gives the starting utilization and the 56% outline; `make gate-enables` writes the logic depth
of every clock gate's enable in the synthesised netlist (`runs/gate_enables.txt`); `make early`
runs sign-off's early check;
`make clock-report` is the hand-off clock-tree report (`CLOCK_STAGE=cts`, `route` or `eco`);
`make views` writes and reads back the hand-off views and `make views-copy` copies the LEF and
Liberty models into `views/`; `make eco-1.1` builds release 1.1's ECO on 1.0.1's database,
`make eco-1.1-views` and `make eco-1.1-views-copy` its views (into `views/1.1/`) and
`make eco-1.1-new-path` reports the new path's slack; `make signoff` builds everything, runs the
whole sign-off of both releases side by side (1.1's with `--record`) and the project's own checks
on both databases; `make release` runs the release bars of both on the same build;
`make correlation` puts the flow's timing beside the last whole sign-off run's
(`runs/correlation.rst`); `make record RUN=name` adds a row to `runs/runs.csv`. On this machine,
on 8 threads and from an empty build folder, the release 1.1 `make signoff` took 94 minutes
(both releases' flow, views, whole sign-off runs and own checks) and `make release` 16.

## Open items

Items that fail or have not run would stand in `tb/pending` or `signoff/pending` with their
reasons; sign-off reads those lists. None stands there now. The weaknesses that remain are listed
under Release 1.1, Closed and open.

## What was not checked

The whole sign-off runs of release 1.1 passed every check they ran; these were left out
(doc/verification.rst, What was not checked, gives the detail and the figures).

- DRC density: the block carries no metal fill, so the kit's density rules were not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. The whole run ran all 862 on the same GDS, with no
  marker.
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal.
- Equivalence is not a full proof: the RTL-to-netlist check of releases 1.0.1 and 1.1 proved 3,288 of 3,364
  register next states and left 76 of 11,948 compare points undecided (adder and divider bits of
  the deconvolver), which rest on 64 random runs of 20,000 cycles; both equivalence checks compare
  functional mode only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 0.068 ns hold margin of release 1.0.1
  included. Sign-off
  reads the 1024x64 files from a copy with one `max_capacitance` unit corrected to the kit's
  value.
