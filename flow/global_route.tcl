set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/parasitics.tcl
set_estimate_rc

# ROUTING LAYERS
# Signals on Metal2 to Metal5, clock nets on Metal4 and Metal5; TopMetal1
# carries only the grid. The adjustments are those that global placement
# estimated with.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# LEAF CLOCK NETS
# The router gives the clock range only to non-leaf clock nets; after each
# full route, flow/clock_leaf_route.tcl takes the leaf clock nets again on
# the clock range.
source $::env(FLOW_DIR)/clock_leaf_route.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
route_leaf_clock_nets "first route"

# REPAIR
# Setup reads about 0.6 ns worse on global-route parasitics than after the
# tree: setup and hold again at both corners, with the routes kept up to date
# by a second global route. The forwarded-clock ports are left out of hold
# as in the tree stage.
estimate_parasitics -global_routing
set_false_path -hold -from [get_clocks {clk_core_o clk_cfg_o}]
set_false_path -hold -to [get_clocks {clk_core_o clk_cfg_o}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# MACRO DIODES
# After the last repair: a diode beside each SRAM input pin and each gate
# that an SRAM output drives (flow/macro_diodes.tcl), legalised with the
# other cells and joined to the supplies.
source $::env(FLOW_DIR)/macro_diodes.tcl
set block [ord::get_db_block]
macro_diodes $block grt
detailed_placement
global_connect
check_macro_diodes $block grt

# GLOBAL ROUTE AGAIN
# The whole design, about a quarter of a minute: the incremental route after
# the repair once ended with an edge usage of 65,535 (GRT-0229).
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -verbose
route_leaf_clock_nets "route after the repair"

# ANTENNAS
# The SRAM views give their inputs' gate area and their outputs' diffusion,
# so nets into and out of the macros are judged like any other.
# The diodes' incremental route takes the signal range, so the leaf clock
# nets that received a diode are taken up to the clock range again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
route_leaf_clock_nets "route after the antenna repair"
check_antennas

# TIMING
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/timing_summary.tcl
set summary [open $::env(REPORTS_DIR)/global_route_timing.txt w]
timing_summary "After global route, its parasitics; forwarded-clock ports without hold" $summary
close $summary

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/route.guide
