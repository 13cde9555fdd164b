set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 60 "the database holds no global route"
}

# DETAILED ROUTE
# On the global route's layers, Metal2 to Metal5. The router keeps to each
# net's guides, and the global route put the leaf clock nets on the clock
# range (flow/clock_leaf_route.tcl); the log counts those whose guides
# still run below it, and the stage's check on the routed wire
# (flow/clock_layers.py, Makefile) bounds the result.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/clock_leaf_route.tcl
utl::info FLW 62 "leaf clock nets with a guide run below $::env(MIN_CLOCK_ROUTING_LAYER):\
 [leaf_nets_below_clock_range [leaf_clock_nets]]"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Wires that the router lengthened can break the ratio again: diodes, then
# another route, at most twice.
# The diodes' incremental route takes the signal range, so the leaf clock
# nets that received a diode are taken up to the clock range again before
# the router routes the changed nets.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  route_leaf_clock_nets "antenna round $round"
  detailed_route {*}$route_arguments
}
check_antennas

write_db $::env(RESULTS_DIR)/5_2_route.odb
