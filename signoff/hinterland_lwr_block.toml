# The block's implementation as sign-off reads it: design, files, modes, crossings, macros,
# allowances and hand-off views. Included by signoff/hinterland_lwr.toml (the release's sign-off,
# with the power window and the release's goals) and by signoff/hinterland_lwr_whole_run.toml
# (power over the whole workload run).
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/eco/hinterland_lwr.odb"
gds = "build/flow/eco/hinterland_lwr.gds"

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

# SPARE CELLS
# The spare clusters (doc/spares.rst) need no [[allow]] or [[inserted]] entry: their inputs are
# tied, their outputs drive nothing but the flops' Q on the chains, and the flops hold constant
# data in functional mode. On the placed database of the build of commit bc751e0, structure,
# equiv and crossings passed with them (--only structure,equiv,crossings, files.odb set to
# build/flow/placed/hinterland_lwr.odb), and on its finished database and GDS (make gds) lvs,
# structure and equiv (files.odb and files.gds set to build/flow/final/hinterland_lwr.*).

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata_o[26]", "reg_rdata_o[27]", "reg_rdata_o[28]", "reg_rdata_o[29]", "reg_rdata_o[30]", "reg_rdata_o[31]"]
reason = "no register has a field above bit 25 (the table's out index ends there), so these read-data bits are always 0"

# HAND-OFF VIEWS
# make views writes them from the database above; views/ holds the committed copies.
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"
