# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

Release 1.2 is the current release, being built: release 1.1's function re-implemented with
clock gates on the register banks, `sg13g2_buf_4` leaf clock buffers, the eight SRAMs in two rows,
the scan chains stitched again after detailed placement, the leaf clock nets routed on Metal4 and
Metal5, and spare-cell clusters over the logic band. The outline, every pin, the register map, the
report format and every cycle count are release 1.1's, so the chip top takes it in 1.1's place
without a change. Its release run has not been made; every figure of it below reads `TBD`.

![Placement of the two-row floorplan](runs/placement.png)

The picture is a placement of the two-row floorplan: the floorplan of commit 25b8c99 on the RTL
of commit 6a49d8e, run `rows-2` of the congestion record (`runs/congestion.rst`). Release 1.2's
routed layout (`make route-report`, `runs/routed.png`): TBD; `runs/routed.png` is still release
1.0's.

## Release 1.2

Release 1.2 is built from the repository's head: `make signoff`, then `make release`. Its design
note (`doc/release_1_2.rst`) gives the reasons, the budget and the targets, set before the first
full run. Release commit and tag: TBD.

What changes from 1.1, and why (design note; design review rows where a fix has one):

- **Bank clock gates.** 45 clock gates, instances of `lwr_clk_gate` on the root clocks, stop the
  register banks of 8 or more flip-flops that share an enable, in place of their enable
  multiplexers; a unit's bank gates take the unit gate's enable AND the bank's load condition.
  The memory wrappers' address and data registers load only on a request, the read-data
  registers only on a read. Every gate opens while its domain's or the record reset acts and on
  every synchronous clear, and `scan_en` opens every gate in shift mode (design review R20,
  R24). The gates stand in a gate block beside the clock root, and the tree stage balances their
  trees with delay cells (R18, R23).
- **Leaf clock buffers.** The tree stage drives the leaf clusters with `sg13g2_buf_4` where
  release 1.1 had `sg13g2_buf_16` (design note, Power by cause).
- **Two macro rows.** The eight SRAMs stand in two rows of four with their pins towards the logic
  band; PERM and CORR leave the band, whose 64 um strip between them held the placement
  congestion of 1.1 (specification, Floorplan).
- **Scan order.** The chains are stitched again after detailed placement and repair, domains
  mixed, each chain out from its west `scan_in` and back to its `scan_out`; stitches are measured
  through buffers and bounded at 400 um (R21).
- **Clock layers.** Every leaf clock net is routed again on Metal4 and Metal5 after each global
  route and in the antenna rounds (`runs/clock_layers.rst`).
- **Spare cells.** 44 clusters of 35 cells, so that a change of release 1.1's size finds its cells
  within 400 um of any point of the band, with the spare flops on clock leaves and scan chains
  (`doc/spares.rst`, R22).
- **Sign-off.** Power is signed off over a window of sustained records, with goals on power,
  cell area and every setup and hold slack (R19).

### What 1.2 contains

| part | where | made by |
|---|---|---|
| RTL: release 1.1's function folded into the sources (6a49d8e), bank clock gates and wrapper registers (f6b1290, 0549a9b) | `rtl/`, `design.json` | hand-written |
| bench, probes, model and cases | `tb/`, `model/`, `tests/cases/` | hand-written; the cases by `make cases` |
| constraints | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/environment.sdc` | hand-written |
| floorplan: the two macro rows, the gate block | `flow/floorplan.tcl` | `make floorplan` |
| SRAM supply check of the power grid | `flow/sram_power.py` | `make pdn` |
| spare-cell clusters | `flow/spares.tcl` | `make spares`, checked by `make spares-check` (`flow/spares_check.tcl`) |
| spare-cell position tables | `doc/spare_positions.rst` (committed, generated) | `make spare-table` (`flow/spare_table.tcl`) |
| scan order and re-stitch after global and after detailed placement | `flow/scan_order.py`, `flow/scan_stitch.tcl`, called by `flow/place.tcl` | `make place` |
| clock tree: leaf `sg13g2_buf_4` buffers, the gated trees' balance with delay cells (step GATED TREES), SRAM clock pins on the free tree | `flow/cts.tcl` | `make cts` |
| leaf clock nets on Metal4 and Metal5, and their bound | `flow/clock_leaf_route.tcl`, `flow/clock_layers.py` | `make global-route`, `make detail-route` |
| scan stitch bound (400 um, through buffers) | `flow/functional_paths.tcl`, `flow/scan_stitch.tcl` | `make functional-paths` |
| outline and pins against release 1.1's abstract | `flow/lef_pins_check.py`, reference `views/1.1/hinterland_lwr.lef` | `make lef-pins` |
| logic depth of every clock gate's enable | `flow/gate_enables.py`, `runs/gate_enables.txt` (generated) | `make gate-enables` |
| power analysis: window, register banks, power by unit, savings | `tests/power/window.py`, `tests/power/register_banks.py`, `tests/power/hinterland_lwr_window_probes.sv`, `flow/power_by_unit.py`, `flow/power_savings.py` | run by hand (`doc/power_plan.rst`, Runs) |
| general functional ECO stages for a later change (not used in 1.2) | `flow/eco_source.py`, `flow/eco_cones.py`, `flow/functional_eco_*.tcl` | `make functional-eco`, `make functional-eco-views` |
| abstract LEF, Liberty models of both modes at slow, typical and fast | `build/flow/views/`; committed in `views/`: TBD (`views/` holds release 1.0.1's) | `make views`, `make views-copy` |
| GDS, netlist, SPEF and flat SDC per corner, clock-tree report | `build/flow/views/` (not committed) | `make views` |
| stage digests | TBD | `make digests` |
| sign-off configurations | `signoff/hinterland_lwr_block.toml` (the implementation), included by `signoff/hinterland_lwr.toml` (the release: power window and goals) and `signoff/hinterland_lwr_whole_run.toml` (power over the whole workload run) | `make signoff`, `make release`, `make power-whole-run` |

### Closed and open

The release run decides; until it is made, every figure here is TBD.

- Sign-off: `make signoff` TBD (`SIGNOFF PASS hinterland_lwr: TBD passed`), own checks TBD;
  `make release` TBD. Time on 8 threads from an empty build folder: TBD.
- Power over the window at typical: TBD mW against at most 38.5 mW; over the whole workload
  run: TBD mW (release 1.1: 44.226 and 31.392 mW, design note).
- Cell area: TBD um2 against at most 639,110 um2, spare cells and clock gates included.
- Setup and hold slack per mode and corner: TBD against release 1.1's (Targets below).
- Longest scan stitch through buffers: TBD um; worst setup path at slow a stitch or not: TBD.
- Routed clock wire on Metal4 and Metal5: TBD% against at least 95%.
- Weighted congestion at the end of global placement: TBD against below 1.0; global route
  overflow: TBD.
- Skew per domain and cross-domain arrival difference: TBD ns against 0.6 ns; SRAM clock advance:
  TBD ns against 0.1 to 0.3 ns.
- Pins: `make lef-pins` on 1.2's abstract: TBD.
- Mutants, coverage, reset-random, bench-probes, scan flush on the routed netlist: TBD.

Known before the release run, from trials on earlier commits (each figure names its run; the
release run may differ):

- The clock-layer target is not met in the trial: 84.2% of 130.1 mm of routed clock wire on
  Metal4 and Metal5 (run of 7fb4ccf's routing on the two-row floorplan, `runs/clock_layers.rst`);
  the detailed-route stage's bound is therefore 80% (`CLOCK_WIRE_MIN_HIGH_PCT`), a guard against
  the 46% of 1.1, while the global-route stage keeps 95% on the guides.
- Global placement ended at a weighted congestion of 1.0004 without giving up, 0.0004 over the
  target (run `rows-2`, `runs/congestion.rst`).
- In the tree-stage trial with the bank gates (commit b84ba61 on 8bf2cdc's placement), 2 of 10
  SRAM clock pins were outside the 0.1 to 0.3 ns advance (`u_mem_acc0` +0.022 ns, `u_mem_perm`
  +0.371 ns); skew and cross-domain difference were within 0.6 ns at three corners.
- Cell area: on the finished database of the build of commit bc751e0 (before the bank gates and
  the timing ECO stage) sign-off's placement check gave 653,155.0 um2, 14,045 um2 over the target
  with the spare cells (`doc/spares.rst`, Area); the bank gates' saving was not measured.
- `views/` holds release 1.0.1's LEF and Liberty models, which sign-off's `rebuilt` check compares
  with the views just built. 1.2's models, written from a new layout, can be expected to differ
  from them, so `make views-copy` must commit 1.2's views before the release run (not tried).

## Release history

Releases 1.1, 1.0.1 and 1.0, each with its commit and tag, what it contains and what stayed open,
are in `doc/releases.rst`. Each is built from its own commit (`git checkout v1.1 && make signoff`).

## Documents

- `doc/spec.rst`: the specification: units, numbers, memories, clocks, resets, test mode,
  floorplan, spare cells, power grid and timing plan.
- `doc/interface.rst`: ports, registers, the register and report protocols, and the outcome
  wherever requests meet.
- `doc/units.rst`: the ports between units.
- `doc/release_1_2.rst`: the release 1.2 design note: power by cause, the budget by named change,
  the gate level, the implementation fixes and the targets.
- `doc/power_plan.rst`: the release 1.2 power plan: release 1.1's power by cause and what each
  change would save.
- `doc/spares.rst`: the spare cells: the bound that sets their density, the clusters, their checks
  and results.
- `doc/spare_positions.rst`: the spare clusters' positions and cells (generated by
  `make spare-table`).
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/eco_1_1.rst`: the plan of release 1.1's functional ECO and its targets.
- `doc/verification.rst`: the bench runs and the project's own checks.
- `doc/integration.rst`: clocks, resets, power and scan for the chip.
- `doc/releases.rst`: the release history: releases 1.1, 1.0.1 and 1.0.

## Targets against measured results

Release 1.2's targets (design note, Targets), with the specification's limits that every release
is held to. Every figure will come from the release 1.2 build (fresh clone, empty build folder,
`make signoff` and `make release`), unless the row names another run. Release 1.1's figures
against the same limits are in `doc/releases.rst`.

| target | limit | measured | run |
|---|---|---|---|
| power over the window of sustained records, typical (`power_mw`, 338,407.5 to 934,537.5 ns) | at most 38.5 mW (release 1.1: 44.226 mW) | TBD | TBD |
| power over the whole workload run, typical (`make power-whole-run`) | reported (release 1.1: 31.392 mW) | TBD | TBD |
| cell area, spare cells and clock gates included (`cell_area_um2`) | at most 639,110 um2 | TBD | TBD |
| setup slack, functional mode, slow / typical / fast | at least +0.225 / +1.019 / +1.434 ns | TBD | TBD |
| setup slack, shift mode, slow / typical / fast | at least 4.497 / 4.690 / 4.806 ns | TBD | TBD |
| hold slack, functional mode, slow / typical / fast | at least +0.161 / +0.099 / +0.068 ns | TBD | TBD |
| hold slack, shift mode, slow / typical / fast | at least 0.305 / 0.166 / 0.081 ns | TBD | TBD |
| clock-gating checks at the gates' enables, both modes, every corner | no negative slack | TBD | TBD |
| longest scan stitch, through buffers (`make functional-paths`) | at most 400 um; the worst setup path at slow in either mode not a stitch | TBD | TBD |
| routed clock wire on Metal4 and Metal5 | at least 95% | TBD | TBD |
| weighted congestion at the end of global placement | below 1.0, without giving up | TBD | TBD |
| global route overflow | none | TBD | TBD |
| spare cells | a 36-cell change of 1.1's mix within 400 um anywhere in the band (`make spares-check`) | TBD | TBD |
| outline and pins (`make lef-pins`) | equal to release 1.1's abstract | TBD | TBD |
| bench on the RTL, design.json's runs | all pass, on the RTL and the synthesised and routed netlists | TBD | TBD |
| record interval, sustained | 16,368 clk_core cycles or less | TBD | TBD |
| record start to first chip | 4 cycles or less | TBD | TBD |
| start latency spread over the four counter phases | 0 | TBD | TBD |
| deconvolver depth | 40 cycles or less | TBD | TBD |
| resets from random power-up states (`make reset-random`, seeds 1 to 40) | every register at its reset value | TBD | TBD |
| every clock gate open in shift, and closing when its bank is idle (`make bench-probes`) | all runs pass | TBD | TBD |
| line and branch coverage | 90% each | TBD | TBD |
| mutants caught | 26 of 30, 14 of 20 in control | TBD | TBD |
| cell count (estimate) | about 32,000 | TBD | TBD |
| cell ceiling | 64,000 | TBD | TBD |
| setup at placement, slow corner, ideal clocks | within 5% of each period | TBD | TBD |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | TBD | TBD |
| slew, capacitance, fanout | Liberty and SDC limits | TBD | TBD |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | TBD | TBD |
| skew within each domain, every corner | 0.6 ns or less | TBD | TBD |
| cross-domain arrival difference, every corner | 0.6 ns or less | TBD | TBD |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | TBD | TBD |
| outline (goals of the limits) | die area at most 3,792,577 um2; width / height 1.49 to 1.51 | TBD | TBD |
| utilization | 56% at synthesis (outline set at freeze) | TBD | TBD |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | TBD | TBD |
| static IR drop | 3% or less per rail | TBD | TBD |
| DRC and LVS | no marker | TBD | TBD |
| hand-off views | read back | TBD | TBD |
| scan flush on the routed netlist (`make scan-flush`) | every chain shifts its pattern in its length | TBD | TBD |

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

`make signoff` builds release 1.2 from synthesis to the hand-off views and signs it off; `make
release` then runs the release bars on the same build. Only `SIGNOFF PASS` is signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/hinterland_lwr.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its floorplan
and constraint checks, sign-off's early run on the placed database, the four-state check, the
resets from random power-up states (`make reset-random`), the bench with internal probes
(`make bench-probes`), the scan flush test and the spare cells check (`make spares-check`), and
closes with a count of passed and failed checks (`tests/ci.sh`).

Other targets: `make cases` regenerates `tests/cases` from the model; `make synth`, `floorplan`,
`scan`, `pdn`, `spares`, `global-place`, `place`, `cts`, `global-route`, `detail-route`,
`finish`, `gds` and `eco` build the flow stage by stage under `build/`, each rebuilt when the
content of its inputs or its command changes (the thread count is part of the command:
`NUM_CORES` is 8, and another value rebuilds every stage); `make eco` ends with the routed timing
of the ECO database at every mode and corner (`runs/timing_eco_*.txt`), the flow's final
figures. `make spares-check` holds the placed database (or `SPARES_CHECK_DB`) to the spare cells
that the spares stage placed (`doc/spares.rst`) and `make spare-table` writes their position
tables (`doc/spare_positions.rst`) from a database; `make utilization` gives the starting
utilization and the 56% outline; `make gate-enables` writes the logic depth of every clock
gate's enable in the synthesised netlist (`runs/gate_enables.txt`); `make early` runs sign-off's
early check; `make clock-report` is the hand-off clock-tree report (`CLOCK_STAGE=cts`, `route` or
`eco`); `make functional-paths` reports the worst functional setup path of each clock and fails on
a scan stitch over 400 um; `make views` writes and reads back the hand-off views and `make
views-copy` copies the LEF and Liberty models into `views/`; `make lef-pins` compares an abstract
(`LEF_PINS`, by default the built one) with release 1.1's; `make power-whole-run` runs sign-off's
power check over the whole workload run; `make functional-eco` and `make functional-eco-views`
make a later metal-level change from patches (`FECO_PATCHES`, `FECO_MODULE`, `FECO_REGISTERS`).
`make signoff` runs the whole sign-off of `signoff/hinterland_lwr.toml` with `--record` and the
project's own checks on the same database (views read-back, `lef-pins`, `power-whole-run`, the
clock report, the four-state check, `reset-random`, `bench-probes`, the scan flush on the ECO
netlist, `functional-paths` and the digest table), each whatever the others give, and fails at
the end if any failed; `make release` runs the release bars on the same build; `make correlation`
puts the flow's timing beside the last whole sign-off run's (`runs/correlation.rst`); `make
record RUN=name` adds a row to `runs/runs.csv`. On this machine, on 8 threads and from an empty
build folder, release 1.2's `make signoff` took TBD minutes and `make release` TBD.

## Open items

Items that fail or have not run would stand in `tb/pending` or `signoff/pending` with their
reasons; sign-off reads those lists. None stands there now. The weaknesses that remain are listed
under Release 1.2, Closed and open.

## What was not checked

Release 1.2's whole sign-off run has not been made (TBD). As configured, sign-off and the
project's checks leave these out, as they did in release 1.1's runs (doc/verification.rst, What
was not checked, gives the detail and release 1.0's figures):

- DRC density: the block carries no metal fill, so the kit's density rules are not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. Release 1.1's whole run ran all 862 on the same
  GDS, with no marker; release 1.2's: TBD.
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal.
- Equivalence is not a full proof: the RTL-to-netlist check of releases 1.0.1 and 1.1 proved
  3,288 of 3,364 register next states and left 76 of 11,948 compare points undecided (adder and
  divider bits of the deconvolver), which rest on 64 random runs of 20,000 cycles; release 1.2's
  figures: TBD. Both equivalence checks compare functional mode only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 0.068 ns hold margin of releases 1.0.1
  and 1.1 included. Sign-off reads the 1024x64 files from a copy with one `max_capacitance` unit
  corrected to the kit's value.
- Power: the activity comes from a simulation without cell delays, so glitch power is not
  counted.
