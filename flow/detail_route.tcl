set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 60 "the database holds no global route"
}

# DETAILED ROUTE
# On the global route's layers, Metal2 to Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Wires that the router lengthened can break the ratio again: diodes, then
# another route, at most twice.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_arguments
}
check_antennas

write_db $::env(RESULTS_DIR)/5_2_route.odb
