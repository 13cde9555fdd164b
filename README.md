# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

![Routed layout](runs/routed.png)

The layout above is the routed design at the RTL-freeze outline (RTL f04b2e3, flow 83508f6, built
by `make` at a0ac9ad): three SRAMs in each row, PERM and CORR in the band, Metal5 and TopMetal1
straps over the logic. The RTL proposed for freeze is f04b2e3.

**Sign-off passes.** The whole sign-off run of the layout after the ECO stage, both modes and
every corner, ends `SIGNOFF PASS hinterland_lwr: 29 passed` (`runs/signoff_final.rst`, commit
a0ac9ad); the project's own clock-tree report, scan flush and four-state check pass on the same
layout. The release run (`--release`, a20288e) also ends `SIGNOFF PASS` (30 passed). Nothing stands
open in a pending list. The thinnest margin is hold at the fast corner in
functional mode, +1.8 ps at one SRAM data input.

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

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL, 11 runs | all pass | all pass | whole sign-off run, RTL f04b2e3, a0ac9ad |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 | bench `workload`, same run |
| record start to first chip | 4 cycles or less | 2 | bench `phases`, same run |
| start latency spread over the four counter phases | 0 | 0 | bench `phases`, same run |
| deconvolver depth | 40 cycles or less | 28 | bench, `DECONV_DEPTH`, same run |
| line and branch coverage | 90% each | 98.7% lines, 97.9% branches | whole sign-off run, a0ac9ad |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; the six survivors are analysed in doc/verification.rst | whole sign-off run, a0ac9ad |
| cell count (estimate) | about 32,000 | 33,050 logic cells (38,831 with ABC's buffers and ties) | synthesis, `KERNEL_TAPS` = 5, RTL f04b2e3 (`runs/cell_counts.txt`) |
| cell ceiling | 64,000 | 38,831 | synthesis, f04b2e3 |
| setup at placement, slow corner, ideal clocks | within 5% of each period | clk_smp +0.511 ns, clk_core +0.947 ns, clk_cfg +4.332 ns, scan_clk +13.922 ns | `make report` (`runs/timing_place_*.txt`), a0ac9ad |
| setup and hold after routing, both modes, slow, typical and fast with OCV | no negative slack | setup +0.488 ns (func, slow), hold +0.0018 ns (func, fast); shift +4.52 / +0.075 ns | whole sign-off run, a0ac9ad |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; slew 0.489 of 0.595 ns, capacitance 42.4 of 64 fF, fanout 8 of 8 | whole sign-off run, a0ac9ad |
| insertion from the clk_smp pin, slow | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | 2.37 ns and 2.78 ns (typical 1.57 and 1.84, fast 1.13 and 1.33) | `make clock-report CLOCK_STAGE=eco` (`runs/clock_report_eco.txt`), a0ac9ad |
| skew within each domain | 0.6 ns or less | 0.42 ns (clk_core, slow) | same report |
| cross-domain arrival difference | 0.6 ns or less | 0.37 ns (slow) | same report |
| SRAM clock pins ahead of their registers (plan) | 0.1 to 0.3 ns at slow | 0.13 to 0.21 ns | same report |
| outline | 1.5:1 at 56% starting utilization | die 2,383.20 x 1,591.38 um (3,792,577 um2), core 2,363.04 x 1,568.70 um; 56.0% at synthesis, 56.8% at the floorplan, 58.9% placed, 60.9% after the ECO stage | `make utilization`, whole sign-off run's cell area, a0ac9ad |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5 (clocks on Metal4 and Metal5), supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | whole sign-off run, a0ac9ad |
| static IR drop | 3% or less per rail | 0.084% (1.01 mV), fed at the chip grid's crossings | whole sign-off run, a0ac9ad |
| DRC and LVS | no marker | 0 DRC markers (density not checked; SRAMs as black boxes); LVS clean | whole sign-off run, a0ac9ad |
| power, workload run, typical | reported | 31.5 mW | whole sign-off run, a0ac9ad |

`KERNEL_TAPS` was set from the first synthesis: with 6 taps the block synthesised to 37,162
logic cells (43,769 with ABC's buffers and ties), and each tap costs about 3,500 cells in the
deconvolver's multipliers. Five taps gives about 33,600 and seven about 40,700, so 5 is nearest
the estimate of 32,000; the synthesis with 5 taps gave 32,995 at c62ebfc and 33,050 at the
freeze RTL f04b2e3 (`runs/cell_counts.txt`).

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
and constraint checks, sign-off's early run on the placed database, the four-state check and the
scan flush test, and closes with a count of passed and failed checks.

Other targets: `make cases` regenerates `tests/cases` from the model; `make synth`, `floorplan`,
`scan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `finish`, `gds`
and `eco` build the flow stage by stage under `build/`, each rebuilt when the content of its
inputs or its command changes (the thread count is part of the command: `NUM_CORES` is 8, and
another value rebuilds every stage); `make utilization` gives the starting utilization and the 56%
outline; `make early` runs sign-off's early check; `make clock-report` is the hand-off clock-tree
report (`CLOCK_STAGE=cts`, `route` or `eco`); `make views` writes the hand-off views (LEF,
netlist, GDS, and SPEF, flat SDC and Liberty model for each corner); `make signoff` builds
everything and runs the whole sign-off and the project's own checks. On this machine a clean
build to the ECO folder took about 40 minutes on 8 threads and the whole sign-off run 25.

## Open items

Items that fail or have not run would stand in `tb/pending` with their reasons; sign-off reads
that list. None stands there now. Known weaknesses: hold at the fast corner in functional mode
passes by 1.8 ps; six mutants survive the bench (doc/verification.rst); the plan's design figures
for the clock tree (2.0 to 2.6 ns insertion, 0.4 ns skew, 0.3 ns cross-domain difference) are
exceeded at the slow corner while the limits hold (doc/integration.rst); DRC does not check
density.

## What was not checked

The whole sign-off run of a0ac9ad passed every check it ran; these were left out
(doc/verification.rst, What was not checked, gives the detail and the figures).

- DRC density: the block carries no metal fill, so the kit's density rules were not run; the chip
  fills the block and checks density.
- The kit's extra DRC rules in the release run: `--release` runs 590 rules and leaves the extra
  ones out for a design of over 10,000 cells. The whole run ran all 862 on the same GDS, with no
  marker.
- The inside of the SRAMs: DRC and LVS take the kit's three SRAM macros as black boxes and check
  only their pins and the spacing and shorts to their metal.
- Equivalence is not a full proof: the RTL-to-netlist check left 84 of 3,364 register next
  states undecided (adder and divider bits of the deconvolver) and covers them with 64 random
  runs of 20,000 cycles; both equivalence checks compare functional mode only.
- SRAM models: the kit gives every macro slow, typical and fast Liberty files, and none looks
  scaled from typical. Their fast corner is at -55 C while the cells' is at -40 C, so every
  fast-corner figure at an SRAM pin is an estimate, the 1.8 ps hold margin included. Sign-off
  reads the 1024x64 files from a copy with one `max_capacitance` unit corrected to the kit's
  value.
