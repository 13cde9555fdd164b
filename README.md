# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

Release 1.2.2 is the current release: release 1.2.1's RTL, laid out again from synthesis with an
antenna diode of its own beside every SRAM input pin and every gate that an SRAM output drives.
Release 1.2.1's GDS, judged with the SRAMs' own metal and gates, had four net pieces at SRAM
inputs over the kit's antenna ratio on Metal2 (240.9, 211.4, 206.3 and 204.3 against 200), which
sign-off's antenna check, reading the SRAMs' abstracts, did not see (design review R28). The
function, the register map, the report format, every cycle count, the outline and every pin are
release 1.2.1's. Release 1.2 is release 1.1's function re-implemented with clock gates on the
register banks, `sg13g2_buf_4` leaf clock buffers, the eight SRAMs in two rows, the scan chains
stitched again after detailed placement, the clock nets routed first on Metal4 and Metal5, shared
tie cells and spare-cell clusters over the logic band; release 1.2.1 added one RTL change,
`STATUS.BUSY` through `rst_core_n` (design review R27). Release 1.2.2 draws 35.43 mW over a window of sustained records at typical, against
44.23 mW for release 1.1 (80%), on 624,696 um2 of cells against 1.1's 639,110 (the diodes take
about 11,700 um2). It is signed off: `make signoff` gave `SIGNOFF PASS` with every own check
passing, the antenna check of the GDS among them, and `make release` `SIGNOFF PASS` on the release
bars (tag `v1.2.2`). Three items are open: the congestion at the end of global placement (1.0004),
missed after three attempts; the aim that the worst setup path at slow be no stitch, missed in this
build by 0.115 ns; and one net piece at 200.3 on Metal3 in the stricter antenna count, at a gate
of a standard-cell flop, within the 220 that the fault report lets stand (Closed and open below).

![Routed layout of release 1.2.2](runs/routed.png)

The picture is release 1.2.2's routed layout, from its release build's ECO GDS
(`flow/routed_png.py`, as `make route-report` writes it for the final GDS).

## Release 1.2.2

Release 1.2.2 is built from the repository's head: `make signoff`, then `make release`. Its run
record (`runs/release_1_2_2.rst`) gives the change, the figures against release 1.2's targets and
the runs. The figures below are those of its release build, on 8 threads: a clone of ca8d076 whose
stages up to the clock tree are those of a clean build of release 1.2.1 (ca8d076 does not change
them, and their outputs equal release 1.2.1's digests), `make views-build`, then `make signoff`
and `make release` at b2b791c; ea4eb9f adds the views and reports that the build wrote, and
1d05f1e and b2b791c change only the antenna check, which is no stage input. The records are
7a1a50c (tag `v1.2.2`). 0cea4af, after the tag, lets only a piece that Ant.b alone flags stand in
`make antenna-gds` (the release build's report passes the same way) and changes comments in
`flow/scan_stitch.tcl` and `flow/macro_diodes.tcl`, which are stage inputs: a build of the head
runs those stages again, and that build was not run.

- **The change** (5a08f2b). After the global-route stage's repair, `flow/macro_diodes.tcl` gives
  every SRAM input pin, and every standard-cell input that an SRAM output drives, an
  `sg13g2_antennanp` of its own within 40 um (2,156 pins and diodes); each ECO round brings them
  up to date with its own changes, and both stages stop if a pin has none (`FLW-0183`).
- **Its check.** `make antenna-gds` runs the kit's KLayout antenna deck on the ECO GDS, with the
  SRAMs' metal and gates, changed at run time so that a driver or diode counts only from the
  metal layer that joins it; `make signoff` runs it beside the sign-off run. On release 1.2.1's
  GDS (rebuilt, its ECO database equal to the release build's) it fails with four net pieces;
  on release 1.2.2's it finds no SRAM pin over the limit and one net piece at a standard cell, 200.3 on Metal3, within the 220 that may stand (`runs/antenna_gds.txt`). `make antenna-case`, in CI, shows it failing on a generated layout without a
  diode and passing with one.
- **ECO stage repairs found on the way.** The SRAM clock advance now steps in the first ECO
  pass only: in the second pass, a step on a root clock net left it estimated by placement for
  the remaining rounds, and the routed functional hold at fast fell to 0.008 ns (ca8d076). Where
  a round has changed nets before its design repair, the parasitics are read back from its own
  extraction first (`EST-0104` had stopped `repair_design`, 6cd6e27), and the chain-end walk no
  longer counts a diode as a stitch load (`FLW-0169` on a diode that `repair_antennas` put on
  `scan_in[3]`).
- **Layout.** A new implementation run from synthesis; no ECO on release 1.2.1's database.
  Synthesis, floorplan, placement and the clock tree are release 1.2.1's, stage output for stage
  output; everything from the global route on is new.

## Release 1.2

Release 1.2 (80c760e, tag `v1.2`; design note `doc/release_1_2.rst`, run record
`runs/release_1_2.rst`, release history) is the implementation that 1.2.1 and 1.2.2 keep, stage for stage; 1.2.2 adds the SRAM diodes from the global route on.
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
  so that the stitches keep as much setup slack as the hold margins leave (R21).
- **Sign-off.** Power is signed off over a window of sustained records, with goals on power,
  cell area and every setup and hold slack (R19).

### What 1.2.2 contains

| part | where | made by |
|---|---|---|
| RTL: release 1.1's function folded into the sources (6a49d8e), bank clock gates and wrapper registers (f6b1290, 0549a9b), `STATUS.BUSY` through `rst_core_n` (e7272a2) | `rtl/`, `design.json` | hand-written |
| bench, probes, model and cases | `tb/`, `model/`, `tests/cases/` | hand-written; the cases by `make cases` |
| constraints | `constraints/func.sdc`, `constraints/shift.sdc`, `constraints/environment.sdc` | hand-written |
| floorplan: the two macro rows, the gate block | `flow/floorplan.tcl` | `make floorplan` |
| SRAM supply check of the power grid | `flow/sram_power.py` | `make pdn` |
| spare-cell clusters | `flow/spares.tcl` | `make spares`, checked by `make spares-check` (`flow/spares_check.tcl`) |
| spare-cell position tables | `doc/spare_positions.rst` (committed, generated) | `make spare-table` (`flow/spare_table.tcl`) |
| scan order and re-stitch after global and after detailed placement | `flow/scan_order.py`, `flow/scan_stitch.tcl`, called by `flow/place.tcl` | `make place` |
| shared tie cells, reset synchronisers at their pins | `flow/place.tcl` (SHARED TIES, RESET SYNCHRONISERS) | `make place` |
| clock tree: two trunk buffers and the builder's cells at the trunk end removed, leaf `sg13g2_buf_4` buffers, the gated trees' balance with delay cells (step GATED TREES), far registers on a leaf of their own (FAR REGISTERS), SRAM clock pins on the free tree | `flow/cts.tcl`, `flow/netlist_edit.tcl`, `flow/clock_latency.tcl` | `make cts` |
| SRAM clock advance trimmed on the routed database (first ECO pass), the scan chains' end stitches (CHAIN ENDS), hold margins per mode and corner | `flow/eco.tcl` | `make eco` |
| an antenna diode of its own beside every SRAM input pin and every gate that an SRAM output drives | `flow/macro_diodes.tcl`, called by `flow/global_route.tcl` and `flow/eco.tcl` | `make global-route`, `make eco` |
| antenna ratios of the GDS with the SRAMs' metal and gates, driver or diode counted from the layer that joins it | `flow/antenna_gds.sh`, `flow/antenna_gds.py`, report `runs/antenna_gds.txt` (generated); test layouts `tests/cases/antenna_case.py`, `tests/antenna/run.sh` | `make antenna-gds` (in `make signoff`), `make antenna-case` (in CI) |
| leaf clock nets on Metal4 and Metal5 in the global route; clock nets routed first, on their own, in the detailed route and each ECO route; the bound on the routed clock wire (95%) | `flow/clock_leaf_route.tcl`, `flow/detail_route_clock.tcl`, `flow/detail_route.tcl`, `flow/eco_route.tcl`, `flow/clock_layers.py`, `flow/clock_low_wire.py` | `make global-route`, `make detail-route`, `make eco` |
| scan stitch bound (400 um, through buffers) | `flow/functional_paths.tcl`, `flow/scan_stitch.tcl` | `make functional-paths` |
| outline and pins against release 1.1's abstract | `flow/lef_pins_check.py`, reference `views/1.1/hinterland_lwr.lef` | `make lef-pins` |
| logic depth of every clock gate's enable | `flow/gate_enables.py`, `runs/gate_enables.txt` (generated) | `make gate-enables` |
| power analysis: window, register banks, power by unit, savings | `tests/power/window.py`, `tests/power/register_banks.py`, `tests/power/hinterland_lwr_window_probes.sv`, `flow/power_by_unit.py`, `flow/power_savings.py` | run by hand (`doc/power_plan.rst`, Runs) |
| general functional ECO stages for a later change (not used in 1.2, 1.2.1 or 1.2.2; they do not place the SRAM diodes) | `flow/eco_source.py`, `flow/eco_cones.py`, `flow/functional_eco_*.tcl` | `make functional-eco`, `make functional-eco-views` |
| abstract LEF, Liberty models of both modes at slow, typical and fast | `views/` (committed, generated by the release build; the LEF is unchanged since 1.0.1) | `make views`, `make views-copy`, checked by sign-off's `rebuilt` |
| GDS, netlist, SPEF and flat SDC per corner, clock-tree report | `build/flow/views/` (not committed) | `make views` |
| stage digests of the release build | `runs/stage_digests_release_1_2_2.txt` | `make digests` |
| sign-off configurations | `signoff/hinterland_lwr_block.toml` (the implementation), included by `signoff/hinterland_lwr.toml` (the release: power window and goals) and `signoff/hinterland_lwr_whole_run.toml` (power over the whole workload run) | `make signoff`, `make release`, `make power-whole-run` |

### Closed and open

Sign-off, release 1.2.2's release build (`runs/release_1_2_2.rst`):

- `make signoff` at b2b791c (44 minutes with the antenna check beside it, 8 threads; every stage
  up to date): `SIGNOFF PASS hinterland_lwr: 30 passed; not applicable: frozen, levels, faults,
  record`, then `signoff: the sign-off run and all own checks passed`. Own checks: views read-back
  (LEF and six models), `lef-pins` (155 pins), `power-whole-run`, the clock-tree report (every
  corner), the four-state check, `reset-random` (40 seeds, 80 runs), `bench-probes` (12 runs, 58
  gates), the scan flush of the routed netlist (8 chains of 403 to 448 flops), `functional-paths`
  (no stitch over 400 um), the digest table (60 outputs of 40 stages) and `antenna-gds`.
- `make release` on the same build (20 minutes): `SIGNOFF PASS hinterland_lwr: 31 passed; not
  applicable: frozen, levels, faults`, the record check 21 of 21, the digest table passing.

Closed (targets of the design note met, and the antenna fault):

- Antennas at the SRAMs (R28): every SRAM input pin and every gate that an SRAM output drives has
  a diode of its own, 2,156 in all, the farthest 27.1 um from its pin. `make antenna-gds` on the
  ECO GDS, with the SRAMs' metal and gates: no net piece at an SRAM over the kit's limit (release
  1.2.1: four, up to 240.9 on Metal2); it passes with one piece standing (Open). Sign-off's
  `antenna` check passes.
- Power over the window at typical: 35.431 mW against at most 38.5 mW (release 1.1: 44.226 mW;
  1.2.1: 35.381); clock network 8.282, registers 10.700, logic 4.628, SRAMs 11.821 mW (1.1: 13.679,
  13.667, 4.964, 11.916). Over the whole workload run: 23.253 mW (1.1: 31.392).
- Cell area 624,696 um2 against at most 639,110 um2 (1.2.1: 612,313; the 2,156 diodes are 5.44
  um2 each).
- Setup and hold in both modes at every corner no worse than 1.1's: functional setup +0.862 /
  +1.388 / +1.688 and hold +0.216 / +0.187 / +0.107 ns, shift setup 4.536 / 4.711 / 4.817 and
  hold 0.349 / 0.201 / 0.107 ns at slow / typical / fast (1.1: +0.225 / +1.019 / +1.434, +0.161 /
  +0.099 / +0.068, 4.497 / 4.690 / 4.806 and 0.305 / 0.166 / 0.081).
- Clock tree after the ECO stage, every corner (`make clock-report CLOCK_STAGE=eco`): at slow,
  clk_core insertion 2.798 ns (limit 3.0), skew 0.500 ns (0.6), every SRAM clock pin 0.1 to 0.3 ns
  ahead of its registers, cross-domain difference at most 0.445 ns (0.6). Sign-off's `clocks`
  check passes (clock slew 112.3 ps at typical, limit 150 ps); the two phase-counter flops have a
  leaf of their own beside the dividing gates (R26).
- Routed clock wire on Metal4 and Metal5: 99.7% on the ECO database, 99.0% after the detailed
  route (target 95%; 1.1: 46%).
- Scan stitches: none over 400 um through buffers (the longest 265.6 um routed, none over 300 um).
- Global route without overflow; pins and outline equal to release 1.1's (`make lef-pins`), and
  the abstract LEF byte for byte release 1.2's.
- Spare cells: 32 clusters of 35 cells (13,296 um2), a change of release 1.1's size within 379.7 um
  of any point of the band (bound 400 um; `doc/spares.rst`, `doc/spare_positions.rst`); structure,
  equivalence and LVS pass with them.
- Gates: 45 bank gates, each closing in the workload run when its bank is idle (`make
  bench-probes`), all open in shift mode; `make reset-random` passes 40 seeds.
- `STATUS.BUSY` through `rst_core_n` (R27): the bench's `reset_core` run passes on the RTL and,
  in sign-off's `gatesim`, on the synthesised and routed netlists.
- Gate-level simulation 24 of 24, equivalence 6 of 6, `rtl` 7 of 7, coverage 98.76% of lines and
  97.68% of branches, mutants 28 of 30 and 17 of 20, DRC without marker (862 rules), LVS clean (12
  of 12), IR drop 0.109% (1.311 mV).

Open:

- One net piece at 200.3 on Metal3 in `make antenna-gds`'s count, against the kit's 200: a gate
  of the scan flop `u_mem_perm/wdata_q[30]`, a standard cell, on whose input nets `check_antennas`
  finds no violation. It lies within the 220 that the fault report on release 1.2.1 lets stand in
  this count, and the check lists it as standing (`runs/antenna_gds.txt`). No attempt was made on
  it; in `signoff/pending` as the project's own row.
- Global placement ends at a weighted congestion of 1.0004, not below 1.0 (1.1: 1.166, giving up;
  1.2: 1.0007), after three attempts in release 1.2: with every layer's capacity in full the
  placer's figure still ended at 1.0002, so the floor is not the cells' density
  (`runs/congestion.rst`). The global route has no overflow. Release 1.2.2's placement is release
  1.2.1's, output for output. In `signoff/pending` as the project's own row; sign-off does not
  judge it.
- The worst setup path at slow in functional mode is a stitch: `scan_in[0]` to
  `u_resets/u_sync_core/stage1_n` SCD, +0.862 ns, against +0.977 ns on the worst functional
  endpoint (`u_mem_xfa/rdata_o[11]`, the SRAM read path; `runs/timing_functional_eco.txt`). Each
  first stitch is a port path to a clk_core flop whose hold margin at fast sets its delay cells,
  which leaves it about 1.0 ns of setup at slow at best (`runs/release_1_2_1.rst`, Worst paths and
  scan stitches). The design note's aim had two attempts in release 1.2 and is missed here by
  0.115 ns (1.2.1: 0.055 ns); no attempt was made in 1.2.2. In `signoff/pending` as the project's
  own row. In shift mode the worst path is `rst_cfg_n` to its synchroniser.
- Mutant survivors 20, 21 (all) and 91, 97, 106 (control); 91 and 104, in the new gate enables,
  fail `make bench-probes` (doc/verification.rst, Release 1.2).

## Release history

Releases 1.2.1, 1.2, 1.1, 1.0.1 and 1.0, each with its commit and tag, what it contains and what
stayed open, are in `doc/releases.rst`. Each is built from its own commit (`git checkout v1.2.1 &&
make signoff`).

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
- `doc/releases.rst`: the release history: releases 1.2.1, 1.2, 1.1, 1.0.1 and 1.0.

## Targets against measured results

Release 1.2's targets (design note, Targets), which release 1.2.2 is held to, with the
specification's limits that every release is held to, and the kit's antenna rule in the GDS.
"1.2.2 build" is the release build of `runs/release_1_2_2.rst`: a clone of ca8d076 whose stages
up to the clock tree are those of a clean build of release 1.2.1 (their outputs equal release
1.2.1's digests), `make views-build`, then `make signoff` at b2b791c and `make release`, on 8
threads; "1.2.1 build" is release 1.2.1's (`runs/release_1_2_1.rst`). Release 1.2's figures are
in `runs/release_1_2.rst`, release 1.1's against the same limits in `doc/releases.rst`.

| target | limit | measured | run |
|---|---|---|---|
| power over the window of sustained records, typical (`power_mw`, 338,407.5 to 934,537.5 ns) | at most 38.5 mW (release 1.1: 44.226 mW) | 35.431 mW (80% of 1.1's) | 1.2.2 build |
| power over the whole workload run, typical (`make power-whole-run`) | reported (release 1.1: 31.392 mW) | 23.253 mW | 1.2.2 build |
| cell area, spare cells, clock gates and diodes included (`cell_area_um2`) | at most 639,110 um2 | 624,696 um2 | 1.2.2 build |
| setup slack, functional mode, slow / typical / fast | at least +0.225 / +1.019 / +1.434 ns | +0.862 / +1.388 / +1.688 ns | 1.2.2 build |
| setup slack, shift mode, slow / typical / fast | at least 4.497 / 4.690 / 4.806 ns | 4.536 / 4.711 / 4.817 ns | 1.2.2 build |
| hold slack, functional mode, slow / typical / fast | at least +0.161 / +0.099 / +0.068 ns | +0.216 / +0.187 / +0.107 ns | 1.2.2 build |
| hold slack, shift mode, slow / typical / fast | at least 0.305 / 0.166 / 0.081 ns | 0.349 / 0.201 / 0.107 ns | 1.2.2 build |
| clock-gating checks at the gates' enables, both modes, every corner | no negative slack | no negative slack (sign-off's slack check, 36 of 36 items) | 1.2.2 build |
| longest scan stitch, through buffers (`make functional-paths`) | at most 400 um; the worst setup path at slow in either mode not a stitch | 265.6 um routed, none over 300 um (met); the worst setup path at slow in functional mode is the first stitch of chain 0, `scan_in[0]` to `u_resets/u_sync_core/stage1_n` SCD (+0.862 ns), against +0.977 ns on the worst functional endpoint: missed by 0.115 ns (pending); `rst_cfg_n` to its synchroniser in shift mode | 1.2.2 build |
| routed clock wire on Metal4 and Metal5 | at least 95% | 99.7% on the ECO database (`flow/clock_layers.py`), 99.0% after the detailed route | 1.2.2 build |
| weighted congestion at the end of global placement | below 1.0, without giving up | 1.0004, without giving up: missed after three attempts (pending; `runs/congestion.rst`) | 1.2.1 build, whose placement 1.2.2 keeps (three attempts in release 1.2) |
| global route overflow | none | none | 1.2.2 build |
| antenna ratio in the GDS with the SRAMs' metal and gates, driver or diode counted from the layer that joins it (`make antenna-gds`) | the kit's 200 on metal (up to 220 may stand, fault report on 1.2.1) and 20 on vias | no SRAM pin over 200; one net piece at 200.3 on Metal3, at a gate of a standard-cell flop, standing (pending); release 1.2.1: four at SRAM inputs, up to 240.9 | 1.2.2 build; 1.2.1 rebuilt from 1aaa525 |
| a diode of its own beside every SRAM input pin and every gate that an SRAM output drives (`FLW-0183`) | every pin, within 40 um | 2,156 of 2,156, the farthest 27.1 um | 1.2.2 build |
| spare cells | a 36-cell change of 1.1's mix within 400 um anywhere in the band (`make spares-check`) | 32 clusters of 35 cells, 379.7 um at worst over the band; spares check passes | 1.2.2 build (placement of 1.2.1); CI |
| outline and pins (`make lef-pins`) | equal to release 1.1's abstract | equal (155 pins) | 1.2.2 build |
| bench on the RTL, design.json's runs | all pass, on the RTL and the synthesised and routed netlists | 16 of 16 runs; gate-level 24 of 24 | 1.2.2 build |
| `STATUS.BUSY` through `rst_core_n` over a cut record's beat (`reset_core`, `busy_through_cut`) | `STATUS` 6 in the reset, 2 after it, 0 after the closing beat | passes; fails on release 1.2's RTL | 1.2.2 build; `tests/probes/run.py` on e7272a2 and on 80c760e's RTL |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 cycles | 1.2.2 build |
| record start to first chip | 4 cycles or less | 2 cycles | 1.2.2 build |
| start latency spread over the four counter phases | 0 | 0 | 1.2.2 build |
| deconvolver depth | 40 cycles or less | 28 cycles | 1.2.2 build |
| resets from random power-up states (`make reset-random`, seeds 1 to 40) | every register at its reset value | 80 of 80 runs pass | 1.2.2 build |
| every clock gate open in shift, and closing when its bank is idle (`make bench-probes`) | all runs pass | 12 of 12 runs pass, 58 clock gates | 1.2.2 build |
| line and branch coverage | 90% each | 98.76% / 97.68% | 1.2.2 build |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (survivors 20, 21, 91, 97, 106) | 1.2.2 build |
| cell count (estimate) | about 32,000 | 30,632 logic cells placed; 36,150 synthesised with ABC's buffers and ties | 1.2.2 build |
| cell ceiling | 64,000 | 36,150 synthesised | 1.2.2 build |
| setup at placement, slow corner, ideal clocks | within 5% of each period | no negative slack: worst +0.854 ns (clk_core), shift 14.500 ns (`flow/report.tcl` run by hand on the placed database, `runs/timing_place_func_release_1_2_1.txt`, `runs/timing_place_shift_release_1_2_1.txt`; `make report` is not part of `make signoff`) | 1.2.1 build, whose placed database 1.2.2 keeps |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | no negative slack: worst setup +0.862 ns, worst hold +0.107 ns | 1.2.2 build |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off's electrical check, 19 of 19) | 1.2.2 build |
| clock slew at register clock pins (sign-off's `clocks`) | 150 ps at typical | met (sign-off's clocks check, 16 of 16 items; its clock_slew_ps figure 112.3 ps) | 1.2.2 build |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | 2.287 ns (clk_smp), 2.798 ns (clk_core), 2.724 ns (clk_cfg), 2.405 ns (SRAM pins) | 1.2.2 build |
| skew within each domain, every corner | 0.6 ns or less | clk_core 0.500 ns, clk_cfg 0.269, clk_smp 0.113 at slow; typical and fast pass | 1.2.2 build |
| cross-domain arrival difference, every corner | 0.6 ns or less | 0.445 ns at slow (scan pins), 0.336 ns (data pins); typical and fast pass | 1.2.2 build |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | every pin within | 1.2.2 build |
| outline (goals of the limits) | die area at most 3,792,577 um2; width / height 1.49 to 1.51 | 3,792,577 um2, 1.498 | 1.2.2 build |
| utilization | 56% at synthesis (outline set at freeze) | 60.5% of the core after routing (sign-off's placement check) | 1.2.2 build |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | met (sign-off's routing and grid checks) | 1.2.2 build |
| static IR drop | 3% or less per rail | 0.109% (1.311 mV) | 1.2.2 build |
| DRC and LVS | no marker | DRC no marker, LVS clean | 1.2.2 build |
| hand-off views | read back | LEF check and six model checks pass (278 slacks each) | 1.2.2 build |
| scan flush on the routed netlist (`make scan-flush`) | every chain shifts its pattern in its length | 8 chains of 403 to 448 flops shift a 512-bit pattern | 1.2.2 build |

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

`make signoff` builds release 1.2.2 from synthesis to the hand-off views and signs it off; `make
release` then runs the release bars on the same build. Only `SIGNOFF PASS` is signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/hinterland_lwr.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its floorplan
and constraint checks, sign-off's early run on the placed database, the four-state check, the
resets from random power-up states (`make reset-random`), the bench with internal probes
(`make bench-probes`), the scan flush test, the spare cells check (`make spares-check`) and the
antenna check's own test on three generated layouts (`make antenna-case`), and closes with a count of passed and failed checks (`tests/ci.sh`).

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
make a later metal-level change from patches (`FECO_PATCHES`, `FECO_MODULE`, `FECO_REGISTERS`);
`make antenna-gds` judges the antenna ratios of the ECO GDS (or `ANTENNA_GDS`, with
`ANTENNA_DB` to name instances) with the SRAMs' metal and gates, in over half an hour at times
(14 minutes on 4 threads here), and `make antenna-case` tests it.
`make signoff` runs the whole sign-off of `signoff/hinterland_lwr.toml` with `--record` and the
project's own checks on the same database (views read-back, `lef-pins`, `power-whole-run`, the
clock report, the four-state check, `reset-random`, `bench-probes`, the scan flush on the ECO
netlist, `functional-paths`, the digest table and, beside the sign-off run, `antenna-gds`), each
whatever the others give, and fails at
the end if any failed; `make release` runs the release bars on the same build; `make correlation`
puts the flow's timing beside the last whole sign-off run's (`runs/correlation.rst`); `make
record RUN=name` adds a row to `runs/runs.csv`. On this machine, on 8 threads and from an empty
build folder, release 1.2.1's `make views-build` took 43 minutes, `make signoff` then 32 and
`make release` 13 (the release build, runs/release_1_2_1.rst); release 1.2.2's `make signoff`,
with the antenna check beside the sign-off run, took 44 (runs/release_1_2_2.rst).

## Open items

What fails stands in `signoff/pending`, a row each with its reason; sign-off reads the list.
Release 1.2.2 has three rows, all the project's own (key `own:`), which sign-off does not judge:
the weighted congestion at the end of global placement, a target of the design note missed after
three attempts (`runs/congestion.rst`); the aim that the worst setup path at slow be no stitch,
missed in the 1.2.2 build after two attempts in release 1.2 (`runs/release_1_2_2.rst`); and the
net piece at 200.3 on Metal3 in the antenna check's count, within the 220 that may stand, on which
no attempt was made. None was relaxed. No sign-off check has a row. `tb/pending` does not exist. The other weaknesses are listed
under Closed and open.

## What was not checked

As configured, sign-off and the
project's checks leave these out, as they did in release 1.1's runs (doc/verification.rst, What
was not checked, gives the detail and release 1.0's figures):

- DRC density: the block carries no metal fill, so the kit's density rules are not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. Release 1.1's whole run ran all 862 on the same
  GDS, with no marker, and so did the `make signoff` runs of release 1.2 and 1.2.1 (862 rules, no
  marker).
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal. Only `make antenna-gds` reads their
  metal and gates, on the nets at their pins.
- Antennas: sign-off's `antenna` check reads the SRAMs' abstracts; `make antenna-gds` reads the
  GDS in a stricter count than the kit's deck and lets a metal ratio up to 220 stand, listing each
  such piece. The functional ECO stages (`make functional-eco`) do not place the SRAM diodes, so a
  change made with them needs `make antenna-gds` on its GDS; that was not run. The block's
  abstract LEF gives its pins no antenna areas (integration notes, Release 1.2.2).
- Equivalence is not a full proof: the RTL-to-netlist check of releases 1.0.1 and 1.1 proved
  3,288 of 3,364 register next states and left 76 of 11,948 compare points undecided (adder and
  divider bits of the deconvolver), which rest on 64 random runs of 20,000 cycles; release 1.2's
  figures are the same: 3,288 of 3,364 and 76 of 11,948 (release build), and release 1.2.1's
  3,290 of 3,364 and 74 of 11,948 (release build). Both equivalence checks compare functional mode
  only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 0.068 ns hold margin of releases 1.0.1
  and 1.1 included. Sign-off reads the 1024x64 files from a copy with one `max_capacitance` unit
  corrected to the kit's value.
- Power: the activity comes from a simulation without cell delays, so glitch power is not
  counted.
