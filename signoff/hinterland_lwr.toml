include = ["signoff/hinterland_lwr.limits.toml", "signoff/power_sources.toml", "signoff/hinterland_lwr_block.toml"]

# POWER
# Over the window of sustained records in the workload run: from record 1's first chip at seq_chip_o
# to the last beat of record 2 at the report port, as tests/power/window.py finds them on the RTL
# (doc/release_1_2.rst, Power by cause). The whole run's figure comes from
# signoff/hinterland_lwr_whole_run.toml (make power-whole-run).
[power]
from_ns = 338407.5
to_ns = 934537.5

# RELEASE 1.2 TARGETS (doc/release_1_2.rst, Targets), set before the first full run.
[[goal]]
figure = "power_mw"
max = 38.5

[[goal]]
figure = "cell_area_um2"
max = 639110

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.225

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 1.019

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 1.434

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 4.497

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 4.690

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 4.806

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.161

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.099

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.068

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.305

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.166

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.081
