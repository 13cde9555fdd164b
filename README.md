# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

![Routed layout](runs/routed.png)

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

Nothing stands in a pending list. The thinnest margins are hold in functional mode at the fast
corner, +0.068 ns at an SRAM data input (an estimate: the kit's fast SRAM models are at -55 C),
and setup at the slow corner, +0.225 ns on a scan stitch into clk_core (+0.382 ns on a
functional endpoint).

Open, with their reasons:

- Setup at the slow corner is +0.225 ns, against +0.488 ns in the build of a0ac9ad: the RTL fix
  of release 1.0 changed the placement, and the ECO stage repairs no setup. The worst paths are
  scan stitches of up to 1,061 um, whose order comes from `execute_dft_plan`.
- Five mutants survive the bench in sign-off's runs (27 of 30 and 18 of 20 caught); one more
  control mutant is proved equivalent. `make bench-probes` catches three of the survivors; the
  other two are redundant terms (doc/verification.rst).
- The flow asks for clock nets on Metal4 and Metal5 (`MIN_CLOCK_ROUTING_LAYER`), and its clock
  wire estimates assume those layers, but 54% of the routed clock wire lies on Metal2 and Metal3.
  The global router gives the clock layer range only to non-leaf clock nets, and the leaf nets
  route in the signal range (`runs/clock_layers.rst`). The fix changes the layout, so it waits
  for the next implementation release. Timing and the clock report are taken from extraction
  and do not rest on the estimate.
- The clock plan's design figures (2.0 to 2.6 ns insertion, 0.4 ns skew, 0.3 ns cross-domain
  difference) are exceeded at the slow corner while the limits hold (2.88 ns, 0.46 ns, 0.38 ns).
- The Liberty models are nominal: `write_timing_model` leaves out the block's 5% derates and clock
  uncertainty (doc/integration.rst, Hand-off views).
- In the tree stage, the SRAM clock trials estimate only the two nets they change; on the a0ac9ad
  placement they chose the same nets and gave the same database as a full estimate, but the
  logged errors of four pins differ from the full estimate's by up to 0.04 ns, which was not
  explained.
- The build was repeated on this machine only (another folder, a larger environment); a second
  machine's build of 1.0.1 has not been run.

The next change to the design is a functional ECO on the 1.0.1 database; the RTL stays frozen.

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
- `doc/verification.rst`: the bench runs and the project's own checks.
- `doc/integration.rst`: clocks, resets, power and scan for the chip.

## Targets against measured results

Every figure is from the release 1.0.1 build (fresh clone of 9e65053, empty build folder;
`runs/release_1_0_1.rst`) unless the row says otherwise. Its stage outputs equal release 1.0's,
so the rows taken from the release 1.0 build (`runs/release_1_0.rst`) hold for 1.0.1 too.

| target | limit | measured | run |
|---|---|---|---|
| bench on the RTL, 12 runs | all pass | all pass, and all pass on the synthesised and routed netlists | release 1.0.1 whole run (`make signoff`) |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 | bench `workload`, same run |
| record start to first chip | 4 cycles or less | 2 | bench `phases`, same run |
| start latency spread over the four counter phases | 0 | 0 | bench `phases`, same run |
| deconvolver depth | 40 cycles or less | 28 | bench, `DECONV_DEPTH`, same run (exactly 28 at 5 taps, checked from commit 95bed91) |
| resets from random power-up states | every register at its reset value | 8 of 8 runs pass (80 of 80 for seeds 1 to 40, at 8acaf7b) | `make reset-random` in the release 1.0.1 `make signoff` |
| line and branch coverage | 90% each | 98.7% lines, 97.9% branches | release 1.0.1 whole run |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in both runs; survivors in doc/verification.rst | release 1.0.1 whole and release runs |
| cell count (estimate) | about 32,000 | 33,058 logic cells (38,907 with ABC's buffers and ties) | synthesis, `KERNEL_TAPS` = 5, RTL 8acaf7b (`runs/cell_counts.txt`) |
| cell ceiling | 64,000 | 38,907 | same synthesis |
| setup at placement, slow corner, ideal clocks | within 5% of each period | clk_smp +0.165 ns, clk_core +0.456 ns, clk_cfg +4.639 ns | `make report` on the release 1.0 build (`runs/timing_place_*.txt`); the placed database of 1.0.1 is equal |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | func: setup +0.225 / +1.019 / +1.434 ns, hold +0.161 / +0.099 / +0.068 ns (slow / typical / fast); shift: setup +4.497 / +4.690 / +4.806 ns, hold +0.305 / +0.166 / +0.081 ns | release 1.0.1 whole run; the flow's own figures (`runs/timing_eco_*.txt`) are the same |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; slew 0.528 of 0.595 ns, capacitance 54.0 of 64 fF, fanout 8 of 8 (slow) | release 1.0.1 whole run |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | 2.43 ns and 2.88 ns (typical 1.58 and 1.87, fast 1.11 and 1.32) | `make clock-report CLOCK_STAGE=eco` in the release 1.0.1 `make signoff` (`runs/clock_report_eco.txt`) |
| skew within each domain | 0.6 ns or less | 0.46 ns (clk_core, slow) | same report |
| cross-domain arrival difference | 0.6 ns or less | 0.38 ns (slow) | same report |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | 0.12 to 0.20 ns | same report |
| outline (goals of the limits) | die area at most 3,792,577 um2; width / height 1.49 to 1.51 | die 2,383.20 x 1,591.38 um (3,792,577 um2), ratio 1.498; core 2,363.04 x 1,568.70 um | release 1.0.1 whole run, `goals` |
| utilization | 56% at synthesis (outline set at freeze) | 56.0% at synthesis, 58.9% placed, 60.9% after the ECO stage | `make utilization` at freeze; `make report` on the release 1.0 build; release 1.0.1 whole run |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | signals and clocks on Metal2 to Metal5 (the clock nets' 136 mm of wire: 54% on Metal2 and Metal3, 46% on Metal4 and Metal5), supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | release 1.0.1 whole run; clock wire by layer read from the release 1.0 ECO DEF (the 1.0.1 ECO database is equal) |
| static IR drop | 3% or less per rail | 0.092% VDD (1.11 mV), 0.088% VSS, fed at the chip grid's crossings | release 1.0.1 whole run |
| DRC and LVS | no marker | 0 DRC markers of 862 rules (density not checked; SRAMs as black boxes); LVS clean | release 1.0.1 whole run |
| power, workload run, typical | reported | 31.4 mW | release 1.0.1 whole run |
| hand-off views | read back | LEF check and six model checks pass (278 port slacks each within 2% of the port's period) | `make views` in the release 1.0.1 `make signoff` |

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
(`make bench-probes`) and the scan flush test, and closes with
a count of passed and failed checks.

Other targets: `make cases` regenerates `tests/cases` from the model; `make synth`, `floorplan`,
`scan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `finish`, `gds`
and `eco` build the flow stage by stage under `build/`, each rebuilt when the content of its
inputs or its command changes (the thread count is part of the command: `NUM_CORES` is 8, and
another value rebuilds every stage); `make eco` ends with the routed timing of the ECO database at
every mode and corner (`runs/timing_eco_*.txt`), the flow's final figures; `make utilization`
gives the starting utilization and the 56% outline; `make early` runs sign-off's early check;
`make clock-report` is the hand-off clock-tree report (`CLOCK_STAGE=cts`, `route` or `eco`);
`make views` writes and reads back the hand-off views and `make views-copy` copies the LEF and
Liberty models into `views/`; `make signoff` builds everything, runs the whole sign-off with
`--record` and the project's own checks; `make release` runs the release bars on the same build;
`make correlation` puts the flow's timing beside the last whole sign-off run's
(`runs/correlation.rst`); `make record RUN=name` adds a row to `runs/runs.csv`. On this machine,
on 8 threads and from an empty build folder, the release 1.0.1 `make signoff` took 82 minutes
(the flow, the views, the whole sign-off run and every own check) and `make release` 14.

## Open items

Items that fail or have not run would stand in `tb/pending` or `signoff/pending` with their
reasons; sign-off reads those lists. None stands there now. The weaknesses that remain are listed
under Release 1.0.1, Closed and open.

## What was not checked

The whole sign-off run of release 1.0.1 passed every check it ran; these were left out
(doc/verification.rst, What was not checked, gives the detail and the figures).

- DRC density: the block carries no metal fill, so the kit's density rules were not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. The whole run ran all 862 on the same GDS, with no
  marker.
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal.
- Equivalence is not a full proof: the RTL-to-netlist check of release 1.0.1 proved 3,288 of 3,364
  register next states and left 76 of 11,948 compare points undecided (adder and divider bits of
  the deconvolver), which rest on 64 random runs of 20,000 cycles; both equivalence checks compare
  functional mode only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 0.068 ns hold margin of release 1.0.1
  included. Sign-off
  reads the 1024x64 files from a copy with one `max_capacitance` unit corrected to the kit's
  value.
