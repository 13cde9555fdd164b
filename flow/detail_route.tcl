set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_clock_route.odb
if {![grt::have_routes]} {
  utl::error FLW 60 "the database holds no global route"
}

# DETAILED ROUTE
# flow/detail_route_clock.tcl routed the clock nets on Metal4 and Metal5
# (the SRAM clock nets excepted); the router keeps their wire and routes the
# other nets around it on the global route's layers, Metal2 to Metal5, from
# their guides. The log counts the clock nets that come without wire and the
# leaf clock nets whose guides run below the clock range (the clock-first
# route does not follow those runs); the stage's check on the routed wire
# (flow/clock_layers.py, Makefile) bounds the result.
# Trial on 5_1_grt.odb of the release build (4 threads; its clock run also
# took the SRAM clock nets and stopped after 8 iterations): the router's
# violations here fell from 6,802 to 0 in seven iterations, against 7,574 to
# 0 for the route of all nets at once in the release build; wire 2,010.8 mm
# against 2,012.0 mm, vias 249,818 against 246,096; 21 nets with antenna
# violations against 24, none of them a clock net; clock wire on Metal4 and
# Metal5 99.8% against 90.2% (before the antenna rounds).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/clock_leaf_route.tcl
proc clock_nets_without_wire {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
utl::info FLW 62 "leaf clock nets with a guide run below $::env(MIN_CLOCK_ROUTING_LAYER):\
 [leaf_nets_below_clock_range [leaf_clock_nets]]; clock nets without wire: [llength [clock_nets_without_wire]]"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Wires that the router lengthened can break the ratio again: diodes, then
# another route, at most three times. Two rounds left one violation on
# est0_wdata[24] in the release build and in the first run of the
# clock-first route (commit 523344c); a third round on the latter's
# 5_2_route.odb cleared it (one diode and one jumper, router violations 7 to
# 0, no antenna violation after). The stage fails on any antenna violation
# left after the rounds. The diodes' incremental route takes the
# wires off the nets that it changes; the router routes them again among
# the others. The leaf-net step of the global route (route_leaf_clock_nets)
# is not taken here: it moves every leaf net's driver, and so took the wires
# off all leaf clock nets (925 nets rerouted in each round of the release
# build), which the router then routed again in the signal range. A clock
# net that the diodes' route changes is routed with the signals; the log
# names it. In the clock-first trial no clock net had an antenna violation.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  set rerouted [clock_nets_without_wire]
  utl::info FLW 162 "antenna round $round: [llength $rerouted] clock nets without wire after the diodes' route\
 [join [lrange $rerouted 0 9]]"
  detailed_route {*}$route_arguments
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 163 "$antennas nets with antenna violations after the antenna rounds"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
