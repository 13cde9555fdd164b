# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

Release 1.2 is the current release: release 1.1's function re-implemented with clock gates on
the register banks, `sg13g2_buf_4` leaf clock buffers, the eight SRAMs in two rows, the scan chains
stitched again after detailed placement, the clock nets routed first on Metal4 and Metal5, shared
tie cells and spare-cell clusters over the logic band. The outline, every pin, the register map,
the report format and every cycle count are release 1.1's, so the chip top takes it in 1.1's place
without a change. It draws 35.46 mW over a window of sustained records at typical, against 44.23 mW for release 1.1 (80%), on 612,498 um2 of cells against 1.1's 639,110. It is signed off: `make signoff` gave `SIGNOFF PASS` with every own check passing, and `make release` `SIGNOFF PASS` on the release bars (tag `v1.2`). One target of the design note, the congestion at the end of global placement, is missed after three attempts and stands in `signoff/pending` as the project's own row (Closed and open below).

![Routed layout of release 1.2](runs/routed.png)

The picture is release 1.2's routed layout, from the fourth release build's ECO GDS
(`flow/routed_png.py`, as `make route-report` writes it for the final GDS).

## Release 1.2

Release 1.2 is built from the repository's head: `make signoff`, then `make release`. Its design
note (`doc/release_1_2.rst`) gives the reasons, the budget and the targets, set before the first
full run; its run record (`runs/release_1_2.rst`) gives the figures against them and what failed on
the way. The figures below are those of the fourth release build: a fresh clone of a58501c with an
empty build folder, `make views-build`, then `make signoff` and `make release` at a680959, which
adds only the views and reports that the build wrote and the pending list, on 8 threads. The first
release build (8e580a4) missed six targets and the third (fb83761) two targets of the design note
and one sign-off limit; the record gives their figures and what was changed at each cause.
b5bb024 then changed only how the flow's scripts share code: a fresh build of it at the same path
gave every database, netlist, DEF and Liberty model equal to the fourth build's (the GDS, SPEF and
SDC files differ in their dates alone), and `make signoff` and `make release` gave `SIGNOFF PASS`
on it with the same figures (Rebuild after the code-sharing change). The tag `v1.2` marks the
commit whose README gives these figures.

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
- **Clock layers.** Every leaf clock net is routed again on Metal4 and Metal5 after the global
  route, and the clock nets are routed first, on their own, on Metal4 and Metal5 in the detailed
  route and in each ECO route, the signals after them (`runs/clock_layers.rst`).
- **Spare cells.** 32 clusters of 35 cells on the two-row floorplan, so that a change of release
  1.1's size finds its cells within 400 um of any point of the band, with the spare flops on clock leaves and scan chains
  (`doc/spares.rst`, R22).
- **Shared tie cells.** The place stage lets one tie cell serve up to 8 tied pins within a 40 um
  square, where the floorplan's `repair_tie_fanout` gives each pin its own: 3,265 of 4,544 tie
  cells go (about 23,700 um2).
- **Reset synchronisers at their pins.** Each reset input's port buffer and its synchroniser's
  two stages stand beside the input's pin (specification, Floorplan).
- **Clock trunk and SRAM clock pins.** The tree builder's own buffers, delay buffers and dummy
  loads ahead of the three dividing gates go, and the trunk has two buffers in place of three:
  clk_core's routed insertion at slow is 2.800 ns against the first build's 3.090 ns. The SRAM
  clock pins are set on the tree stage's estimates and trimmed on the routed database in the ECO
  stage to 0.12 to 0.25 ns ahead of their registers (design review R25).
- **Hold margins.** The ECO stage repairs hold in every mode and corner to release 1.1's slack
  there plus 0.04 ns.
- **Far registers.** A register more than 400 um from its leaf clock buffer and beside its tree's
  root gate driver gets a leaf of its own there (the two phase-counter flops, whose clock slew at
  typical was 152.93 ps in the third build against sign-off's 150 ps).
- **Chain ends.** The ECO stage takes the earlier stages' hold cells off each scan chain's first
  and last stitch and gives each the smallest cell that meets each mode's and corner's hold margin,
  so that the worst setup path at slow is no stitch (R21).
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
| shared tie cells, reset synchronisers at their pins | `flow/place.tcl` (SHARED TIES, RESET SYNCHRONISERS) | `make place` |
| clock tree: two trunk buffers and the builder's cells at the trunk end removed, leaf `sg13g2_buf_4` buffers, the gated trees' balance with delay cells (step GATED TREES), far registers on a leaf of their own (FAR REGISTERS), SRAM clock pins on the free tree | `flow/cts.tcl`, `flow/netlist_edit.tcl`, `flow/clock_latency.tcl` | `make cts` |
| SRAM clock advance trimmed on the routed database, the scan chains' end stitches (CHAIN ENDS), hold margins per mode and corner | `flow/eco.tcl` | `make eco` |
| leaf clock nets on Metal4 and Metal5 in the global route; clock nets routed first, on their own, in the detailed route and each ECO route; the bound on the routed clock wire (95%) | `flow/clock_leaf_route.tcl`, `flow/detail_route_clock.tcl`, `flow/detail_route.tcl`, `flow/eco_route.tcl`, `flow/clock_layers.py`, `flow/clock_low_wire.py` | `make global-route`, `make detail-route`, `make eco` |
| scan stitch bound (400 um, through buffers) | `flow/functional_paths.tcl`, `flow/scan_stitch.tcl` | `make functional-paths` |
| outline and pins against release 1.1's abstract | `flow/lef_pins_check.py`, reference `views/1.1/hinterland_lwr.lef` | `make lef-pins` |
| logic depth of every clock gate's enable | `flow/gate_enables.py`, `runs/gate_enables.txt` (generated) | `make gate-enables` |
| power analysis: window, register banks, power by unit, savings | `tests/power/window.py`, `tests/power/register_banks.py`, `tests/power/hinterland_lwr_window_probes.sv`, `flow/power_by_unit.py`, `flow/power_savings.py` | run by hand (`doc/power_plan.rst`, Runs) |
| general functional ECO stages for a later change (not used in 1.2) | `flow/eco_source.py`, `flow/eco_cones.py`, `flow/functional_eco_*.tcl` | `make functional-eco`, `make functional-eco-views` |
| abstract LEF, Liberty models of both modes at slow, typical and fast | `views/` (committed, generated by the release build; the LEF is unchanged since 1.0.1) | `make views`, `make views-copy`, checked by sign-off's `rebuilt` |
| GDS, netlist, SPEF and flat SDC per corner, clock-tree report | `build/flow/views/` (not committed) | `make views` |
| stage digests of the release build | `runs/stage_digests_release_1_2.txt` | `make digests` |
| sign-off configurations | `signoff/hinterland_lwr_block.toml` (the implementation), included by `signoff/hinterland_lwr.toml` (the release: power window and goals) and `signoff/hinterland_lwr_whole_run.toml` (power over the whole workload run) | `make signoff`, `make release`, `make power-whole-run` |

### Closed and open

Sign-off, fourth release build (`runs/release_1_2.rst`):

- `make signoff` (32 minutes after the 47-minute views stage, 8 threads): `SIGNOFF PASS
  hinterland_lwr: 30 passed; not applicable: frozen, levels, faults, record`, then `signoff: the
  sign-off run and all own checks passed`. Own checks: views read-back (LEF and six models),
  `lef-pins` (155 pins), `power-whole-run`, the clock-tree report (every corner), the four-state
  check, `reset-random` (40 seeds, 80 runs), `bench-probes` (12 runs, 58 gates), the scan flush of
  the routed netlist (8 chains of 403 to 450 flops), `functional-paths` (no stitch over 400 um)
  and the digest table (60 outputs of 40 stages).
- `make release` on the same build (13 minutes): `SIGNOFF PASS hinterland_lwr: 31 passed; not
  applicable: frozen, levels, faults`, the record check 21 of 21, the digest table passing.
- A fresh build of b5bb024 (code sharing only): `make signoff` and `make release` `SIGNOFF PASS`
  with every own check passing, the same figures, and every database, netlist, DEF and Liberty
  model equal to the fourth build's.

Closed (targets of the design note met):

- Power over the window at typical: 35.456 mW against at most 38.5 mW (release 1.1: 44.226 mW);
  clock network 8.342, registers 10.653, logic 4.641, SRAMs 11.820 mW (1.1: 13.679, 13.667,
  4.964, 11.916). Over the whole workload run: 23.283 mW (1.1: 31.392).
- Cell area 612,498 um2 against at most 639,110 um2 (the first build: 640,004): the place stage
  shares tie cells.
- Setup and hold in both modes at every corner no worse than 1.1's: functional setup +0.800 / +1.392 / +1.687
  and hold +0.260 / +0.198 / +0.112 ns, shift setup 4.538 / 4.712 / 4.818 and hold 0.351 / 0.206 / 0.117 ns at slow / typical / fast
  (1.1: +0.225 / +1.019 / +1.434, +0.161 / +0.099 / +0.068, 4.497 / 4.690 / 4.806 and 0.305 /
  0.166 / 0.081).
- Clock tree after the ECO stage, every corner (`make clock-report CLOCK_STAGE=eco`): at slow,
  clk_core insertion 2.805 ns (limit 3.0), skew 0.483 ns (0.6), every SRAM clock pin 0.1 to 0.3 ns
  ahead of its registers, cross-domain difference at most 0.346 ns (0.6). Sign-off's `clocks`
  check passes: the two phase-counter flops, whose clock slew at typical was 152.93 ps in the
  third build, now have a leaf of their own beside the dividing gates (R26).
- Routed clock wire on Metal4 and Metal5: 99.8% on the ECO database, 99.6% after the detailed
  route (target 95%; 1.1: 46%; the first build: 90.2%).
- Scan stitches: none over 400 um through buffers (the longest 310.4 um routed, 1 over 300 um).
  The worst setup path at slow is no stitch in either mode: in functional mode it is the
  deconvolver's `backward_high[0][89]` (0.800 ns), the chains' first stitches following from
  0.89 ns, after the ECO stage re-sized their hold cells (R21); in shift mode it is `rst_cfg_n` to
  its synchroniser.
- Global route without overflow; pins and outline equal to release 1.1's (`make lef-pins`).
- Spare cells: 32 clusters of 35 cells (13,296 um2), a change of release 1.1's size within 379.7 um
  of any point of the band (bound 400 um; `doc/spares.rst`, `doc/spare_positions.rst`); structure,
  equivalence and LVS pass with them.
- Gates: 45 bank gates, each closing in the workload run when its bank is idle (`make
  bench-probes`), all open in shift mode; `make reset-random` passes 40 seeds.
- Gate-level simulation 24 of 24, equivalence 6 of 6, `rtl` 7 of 7, coverage 98.76% of lines and
  97.68% of branches, mutants 28 of 30 and 17 of 20, DRC without marker, LVS clean (12 of 12), IR
  drop 0.107% (1.283 mV).

Open:

- Global placement ends at a weighted congestion of 1.0007, not below 1.0 (1.1: 1.166, giving up),
  after three attempts: with every layer's capacity in full the placer's figure still ends at
  1.0002, so the floor is not the cells' density (`runs/congestion.rst`). The global route has no
  overflow. In `signoff/pending` as the project's own row; sign-off does not judge it.
- Mutant survivors 20, 21 (all) and 91, 97, 106 (control); 91 and 104, in the new gate enables,
  fail `make bench-probes` (doc/verification.rst, Release 1.2).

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
is held to. "fourth build" is the fourth release build of `runs/release_1_2.rst`: a fresh clone of
a58501c with an empty build folder, `make views-build`, then `make signoff` at a680959 (which adds
only the views and reports that the build wrote and the pending list), on 8 threads; "first build"
and "third build" are earlier release builds of the same record. Release 1.1's figures against the same limits are in `doc/releases.rst`.

| target | limit | measured | run |
|---|---|---|---|
| power over the window of sustained records, typical (`power_mw`, 338,407.5 to 934,537.5 ns) | at most 38.5 mW (release 1.1: 44.226 mW) | 35.456 mW (80% of 1.1's) | fourth build |
| power over the whole workload run, typical (`make power-whole-run`) | reported (release 1.1: 31.392 mW) | 23.283 mW | fourth build |
| cell area, spare cells and clock gates included (`cell_area_um2`) | at most 639,110 um2 | 612,498 um2 | fourth build |
| setup slack, functional mode, slow / typical / fast | at least +0.225 / +1.019 / +1.434 ns | +0.800 / +1.392 / +1.687 ns | fourth build |
| setup slack, shift mode, slow / typical / fast | at least 4.497 / 4.690 / 4.806 ns | 4.538 / 4.712 / 4.818 ns | fourth build |
| hold slack, functional mode, slow / typical / fast | at least +0.161 / +0.099 / +0.068 ns | +0.260 / +0.198 / +0.112 ns | fourth build |
| hold slack, shift mode, slow / typical / fast | at least 0.305 / 0.166 / 0.081 ns | 0.351 / 0.206 / 0.117 ns | fourth build |
| clock-gating checks at the gates' enables, both modes, every corner | no negative slack | no negative slack (sign-off's slack check, 36 of 36 items) | fourth build |
| longest scan stitch, through buffers (`make functional-paths`) | at most 400 um; the worst setup path at slow in either mode not a stitch | 310.4 um routed, 1 over 300 um; the worst setup path at slow is `u_deconvolver/backward_high[0][89]` (0.800 ns) in functional mode, the first stitches from 0.89 ns; `rst_cfg_n` to its synchroniser in shift mode | fourth build |
| routed clock wire on Metal4 and Metal5 | at least 95% | 99.8% on the ECO database (`flow/clock_layers.py`), 99.6% after the detailed route | fourth build |
| weighted congestion at the end of global placement | below 1.0, without giving up | 1.0007, without giving up: missed after three attempts (pending; `runs/congestion.rst`) | first, third and fourth builds (the same global placement) |
| global route overflow | none | none | fourth build |
| spare cells | a 36-cell change of 1.1's mix within 400 um anywhere in the band (`make spares-check`) | 32 clusters of 35 cells, 379.7 um at worst over the band; spares check passes in CI | first build (the spares stage is unchanged since); CI |
| outline and pins (`make lef-pins`) | equal to release 1.1's abstract | equal (155 pins) | fourth build |
| bench on the RTL, design.json's runs | all pass, on the RTL and the synthesised and routed netlists | 16 of 16 runs; gate-level 24 of 24 | fourth build |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 cycles | fourth build |
| record start to first chip | 4 cycles or less | 2 cycles | fourth build |
| start latency spread over the four counter phases | 0 | 0 | fourth build |
| deconvolver depth | 40 cycles or less | 28 cycles | fourth build |
| resets from random power-up states (`make reset-random`, seeds 1 to 40) | every register at its reset value | 80 of 80 runs pass | fourth build |
| every clock gate open in shift, and closing when its bank is idle (`make bench-probes`) | all runs pass | 12 of 12 runs pass, 58 clock gates | fourth build |
| line and branch coverage | 90% each | 98.76% / 97.68% | fourth build |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (survivors 20, 21, 91, 97, 106) | fourth build |
| cell count (estimate) | about 32,000 | 30,641 logic cells placed; 36,157 synthesised with ABC's buffers and ties | fourth build |
| cell ceiling | 64,000 | 36,157 synthesised | fourth build |
| setup at placement, slow corner, ideal clocks | within 5% of each period | no negative slack: worst +0.932 ns (clk_core, the deconvolver's divider), shift 14.345 ns (`flow/report.tcl` run by hand on the placed database, `runs/timing_place_func_release_1_2.txt`, `runs/timing_place_shift_release_1_2.txt`; `make report` is not part of `make signoff`) | fourth build |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | no negative slack: worst setup +0.800 ns, worst hold +0.112 ns | fourth build |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off's electrical check, 19 of 19) | fourth build |
| clock slew at register clock pins (sign-off's `clocks`) | 150 ps at typical | met (sign-off's clocks check, 16 of 16 items; its clock_slew_ps figure 101.1 ps); 152.93 ps on the two phase-counter flops in the third build | fourth build |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | 2.329 ns (clk_smp), 2.805 ns (clk_core), 2.590 ns (clk_cfg), 2.472 ns (SRAM pins) | fourth build |
| skew within each domain, every corner | 0.6 ns or less | clk_core 0.483 ns, clk_cfg 0.154, clk_smp 0.097 at slow; typical and fast pass | fourth build |
| cross-domain arrival difference, every corner | 0.6 ns or less | 0.346 ns at slow (scan pins), 0.306 ns (data pins); typical and fast pass | fourth build |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | every pin within | fourth build |
| outline (goals of the limits) | die area at most 3,792,577 um2; width / height 1.49 to 1.51 | 3,792,577 um2, 1.498 | fourth build |
| utilization | 56% at synthesis (outline set at freeze) | 60.1% of the core after routing (sign-off's placement check) | fourth build |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | met (sign-off's routing and grid checks) | fourth build |
| static IR drop | 3% or less per rail | 0.107% (1.283 mV) | fourth build |
| DRC and LVS | no marker | DRC no marker, LVS clean | fourth build |
| hand-off views | read back | LEF check and six model checks pass (278 slacks each) | fourth build |
| scan flush on the routed netlist (`make scan-flush`) | every chain shifts its pattern in its length | 8 chains of 403 to 450 flops shift a 514-bit pattern | fourth build |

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
build folder, release 1.2's `make views-build` took 47 minutes, `make signoff` then 32 and `make release` 13 (the fourth release build, runs/release_1_2.rst).

## Open items

What fails stands in `signoff/pending`, a row each with its reason; sign-off reads the list.
Release 1.2 has one row, the project's own (key `own:`): the weighted congestion at the end of
global placement, a target of the design note missed after three attempts (`runs/congestion.rst`);
it was not relaxed. No sign-off check has a row. `tb/pending` does not exist. The other
weaknesses are listed under Release 1.2, Closed and open.

## What was not checked

As configured, sign-off and the
project's checks leave these out, as they did in release 1.1's runs (doc/verification.rst, What
was not checked, gives the detail and release 1.0's figures):

- DRC density: the block carries no metal fill, so the kit's density rules are not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. Release 1.1's whole run ran all 862 on the same
  GDS, with no marker, and so did release 1.2's `make signoff` (862 rules, no marker).
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal.
- Equivalence is not a full proof: the RTL-to-netlist check of releases 1.0.1 and 1.1 proved
  3,288 of 3,364 register next states and left 76 of 11,948 compare points undecided (adder and
  divider bits of the deconvolver), which rest on 64 random runs of 20,000 cycles; release 1.2's
  figures are the same: 3,288 of 3,364 and 76 of 11,948 (release build). Both equivalence checks
  compare functional mode only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 0.068 ns hold margin of releases 1.0.1
  and 1.1 included. Sign-off reads the 1024x64 files from a copy with one `max_capacitance` unit
  corrected to the kit's value.
- Power: the activity comes from a simulation without cell delays, so glitch power is not
  counted.
