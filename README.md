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

## Release history

Releases 1.1, 1.0.1 and 1.0, each with its commit and tag, what it contains and what stayed open,
are in `doc/releases.rst`. Each is built from its own commit (`git checkout v1.1 && make signoff`).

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
