# hinterland-lwr

hinterland-lwr is the maximum-length-sequence waveform ranger of one receive channel of an
airborne full-waveform APD mapping lidar. It sends a 1,023-chip m-sequence to the laser driver,
sums 16 periods of 12-bit ADC samples at 200 MHz, correlates the sum with the sequence through a
fast Hadamard transform, sharpens it with six Richardson-Lucy iterations against a programmable
system response, and streams the estimate to the host. It is one flat block in IHP SG13G2 with
eight SRAM macros and a 100 MHz core clock.

![Routed layout](runs/routed.png)

The layout above is the routed design at the RTL-freeze outline (run `taps5-routed`, RTL c62ebfc,
flow 9cdd2b4): three SRAMs in each row, PERM and CORR in the band, Metal5 and TopMetal1 straps
over the logic. The RTL proposed for freeze is c62ebfc.

**The block is not signed off.** The whole sign-off run after the ECO stage
(`runs/signoff_eco.rst`, configuration 3acdd13) passes 26 checks, DRC, LVS, IR drop and timing
among them once its stale pending row for hold is removed (`--only slack,electrical` then gives
slack PASS). Open: one net at 314.6 fF against 300 fF at the slow corner, the names of 37 divider
registers in the rtl check, and the clock insertion delay at the slow corner (`tb/pending`).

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
| bench on the RTL, 11 runs | all pass | all pass | `signoff --only design,bench`, c62ebfc |
| record interval, sustained | 16,368 clk_core cycles or less | 16,368 | bench `workload`, c62ebfc |
| record start to first chip | 4 cycles or less | 2 | bench `phases`, c62ebfc |
| start latency spread over the four counter phases | 0 | 0 | bench `phases`, c62ebfc |
| deconvolver depth | 40 cycles or less | 28 | bench, `DECONV_DEPTH`, c62ebfc |
| line and branch coverage | 90% each | 98.7% lines, 97.9% branches | `signoff --only coverage`, 6522674 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; five survivors listed in doc/verification.rst | `signoff --only mutants`, 6522674 |
| cell count (estimate) | about 32,000 | 32,995 logic cells (38,801 with ABC's buffers and ties) | synthesis, `KERNEL_TAPS` = 5, c62ebfc |
| cell ceiling | 64,000 | 38,801 | synthesis, c62ebfc |
| setup at placement, slow corner, ideal clocks | within 5% of each period | clk_smp +0.053 ns, clk_core +0.884 ns, clk_cfg +4.473 ns, scan_clk +14.465 ns | `taps5-freeze-outline`, c62ebfc RTL, ea61a7c flow |
| constraints, both modes | sdc, constrained, exceptions clean | pass | `signoff --early` on the placed database, 2854f55 |
| setup and hold after routing, both modes, slow with OCV, hold also fast | no negative slack | setup +0.210 ns (func, slow), hold +0.001 ns (func, fast), shift +4.48 / +0.019 ns | whole sign-off run and `--only slack` after the ECO stage, 3acdd13 |
| slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met; 1 pin at 314.6 fF against 300 fF (slow) | `--only slack,electrical`, 3acdd13 |
| skew within each domain | 0.6 ns or less | 0.51 ns (clk_core, slow) | `make clock-report` on the routed database, 8a27cbb |
| cross-domain arrival difference | 0.6 ns or less | 0.49 ns (slow) | `make clock-report`, 8a27cbb |
| insertion from the clk_smp pin | 2.7 ns (clk_smp sinks), 3.0 ns (divided) | missed at slow: 3.74 ns and 3.79 ns; typical 2.46 ns, fast 1.72 ns | `make clock-report`, 8a27cbb |
| outline | 1.5:1 at 56% starting utilization | die 2,381.76 x 1,591.38 um (3,790,285 um2), core 2,361.60 x 1,568.70 um; 56.0% at synthesis, 56.8% at the floorplan, 58.9% placed | `make utilization`, `taps5-freeze-outline`, ea61a7c |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | whole sign-off run after the ECO stage, 3acdd13 |
| static IR drop | 3% or less per rail | 0.11% (1.36 mV), fed at the chip grid's crossings | whole sign-off run after the ECO stage, 3acdd13 |
| DRC and LVS | no marker | 0 DRC markers (main and extra rules; density not checked); LVS clean (SRAMs as black boxes) | whole sign-off run after the ECO stage, 3acdd13 |
| power, workload run, typical | reported | 33.9 mW | whole sign-off run after the ECO stage, 3acdd13 |

`KERNEL_TAPS` was set from the first synthesis: with 6 taps the block synthesised to 37,162
logic cells (43,769 with ABC's buffers and ties), and each tap costs about 3,500 cells in the
deconvolver's multipliers. Five taps gives about 33,600 and seven about 40,700, so 5 is nearest
the estimate of 32,000; the synthesis with 5 taps gave 32,995 (`runs/cell_counts.txt`).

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
`scan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `finish` and `gds`
build the flow stage by stage under `build/`, each rebuilt when the content of its inputs
changes; `make utilization` gives the starting utilization and the 56% outline; `make early`
runs sign-off's early check; `make clock-report` is the hand-off clock-tree report; `make
signoff` builds everything to GDS and runs the whole sign-off and the project's own checks. A
run from a clean checkout to the sign-off verdict takes about 65 minutes on 8 threads.

## Open items

Items that fail or have not run stand in `tb/pending` with their reasons; sign-off reads that one list.
