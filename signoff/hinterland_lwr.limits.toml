# hinterland-lwr sign-off limits, from the block's requirements.
# Clock names match by prefix, so that an auxiliary generated clock of a domain
# (clk_core_*, clk_cfg_*) is held to its domain's period and uncertainty.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000          # ceiling: twice the estimate of about 32,000 cells

[limits]
ir_drop_pct = 3.0      # static drop on each rail

[routing]
top_layer = "TopMetal1"           # Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip grid's
top_supply_layer = "TopMetal1"

# Functional mode: setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_smp*"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_core*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_cfg*"                 # clk_cfg and its forwarded copy clk_cfg_o
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift mode: scan_clk at 25 MHz, dividers bypassed.
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# West edge: ADC samples against clk_smp; m-sequence chip (and its phase) against clk_core.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.2, 2.0]

[[timing.port]]
name = "seq_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# East edge, against clk_cfg at the block pin.
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
against = "pin"

# Test ports in any mode, and every port in shift: half of the delay's clock period.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# A record completes every 16,368 clk_core cycles, sustained (workload run).
[[goal]]
figure = "bench_record_cycles"
max = 16368

# Record start to first chip at the pin: 4 clk_core cycles or less ...
[[goal]]
figure = "bench_max_start_chip_cycles"
max = 4

# ... and the same on every divider phase after reset, within each run and across runs.
[[goal]]
figure = "bench_max_start_chip_spread_cycles"
max = 0

[[goal]]
figure = "start_chip_spread_over_runs_cycles"
value = "bench_max_start_chip_cycles - bench_min_start_chip_cycles"
max = 0

# Deconvolver depth, estimate read to estimate write: 40 clk_core cycles or less.
[[goal]]
figure = "bench_max_deconv_depth_cycles"
max = 40

# Outline at RTL freeze: 1.5:1, from a 56% starting utilization of the freeze RTL
# (33,050 cells, 458,717 um2, and 1,616,958 um2 of SRAM over a core of 2,363.04 x 1,568.70 um,
# with a 10 um margin): die 2,383.20 x 1,591.38 um.
[[goal]]
figure = "die_area_um2"
max = 3792577

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
