include = ["signoff/hinterland_lwr.limits.toml", "signoff/power_sources.toml"]
design = "build/eco_1_1/src/design.json"
patience = 4

# Release 1.1: a functional ECO on release 1.0.1's routed database. The design and bench are
# the patched copy that make eco-1.1 writes, and synth is that copy's synthesis.
[files]
synth = "build/eco_1_1/synth.v"
odb = "build/eco_1_1/final/hinterland_lwr.odb"
gds = "build/eco_1_1/final/hinterland_lwr.gds"

# ECO
[frozen]
start = "build/flow/eco/hinterland_lwr.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_report._1645_",
  "u_report._1646_",
  "u_report._1647_",
  "u_report._1648_",
  "u_report._1649_",
  "u_report._1650_",
  "u_report._1651_",
  "u_report._1652_",
  "u_report._1653_",
  "u_report._1654_",
  "u_report._1655_",
  "u_report._1656_",
  "u_report._1657_",
  "u_report._1658_",
  "u_report._1659_",
  "u_report._1703_",
  "u_report._1704_",
  "u_report._1705_",
  "u_report._1706_",
  "u_report._1707_",
  "u_report._1708_",
  "u_report._1709_",
  "u_report._1710_",
  "u_report._1761_",
  "u_report._1762_",
  "u_report._1763_",
  "u_report._1764_",
  "u_report._1765_",
  "u_report._1766_",
  "u_report._1767_",
  "u_report._1798_",
  "u_report._1799_",
  "u_report._1800_",
  "u_report._1801_",
  "u_report._1802_",
]
reason = "the header's shift field: the new cells of the report FIFO's header bits [6:2] (prefix eco11_) are added, and the old cones' gates that then drive nothing are removed (ECO plan, design note on release 1.1)"

# The ECO's own targets, set in its plan before the run.
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 35

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift: scan_mode = 1 and scan_en = 1 by case analysis; scan_clk reaches every register
# through the root mux and the open clock gates, and every port is timed against it.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SDCs bound each reset from its pin to the first stage (set_max_delay 5 ns with
# -ignore_clock_latency, hold not checked), so both are asynchronous inputs.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous reset input (specification, Resets): only a two-stage synchroniser on clk_core takes it, which asserts and releases on clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
reason = "asynchronous reset input (specification, Resets): only a two-stage synchroniser on clk_cfg takes it, which asserts and releases on clock edges"

# The netlist is compared with the RTL in functional mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low and reads scan_in nowhere"

# SRAM MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata_o[26]", "reg_rdata_o[27]", "reg_rdata_o[28]", "reg_rdata_o[29]", "reg_rdata_o[30]", "reg_rdata_o[31]"]
reason = "no register has a field above bit 25 (the table's out index ends there), so these read-data bits are always 0"

# HAND-OFF VIEWS
# make eco-1.1-views writes them from the database above; views/1.1/ holds the committed copies.
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco_1_1/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco_1_1/views/*.lib"
