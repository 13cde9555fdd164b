set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fill_views.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# DETAILED ROUTE
# flow/detail_route_clock.tcl ran first on the rounds' database: where a
# round took the wires off a net, it took every wire off and routed the clock
# nets again on Metal4 and Metal5 (the SRAM clock nets excepted), as the
# detailed-route stage does; the router now routes the other nets around them
# from the global route's guides, which the rounds brought up to date. Routed
# again among the signals, the clock wire went back to 90.2% on Metal4 and
# Metal5 in the first release build of 1.2. Given a routed database, the
# router routes all nets once more over their old wires (237,000 violations
# in the first pass), and it reads some of its own wire ends as diagonal
# segments (DRT-1010): so every wire goes before the clock route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr unrouted
  }
}
utl::info FLW 86 "$unrouted signal nets without wires after the ECO rounds and the clock route"
if {$unrouted > 0} {
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_[file tail $::env(ECO_DIR)].rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_arguments
  # Diodes, then another route, at most four times; from the third round
  # with a ratio margin of 30% in place of 10%. A trial of this route on the
  # trial build's ECO database (clock nets first) left one net over the ratio
  # after each of two rounds at 10%.
  for {set round 1} {$round <= 4 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin [expr {$round <= 2 ? 10 : 30}]
    detailed_route {*}$route_arguments
  }
}
if {[check_antennas -verbose] > 0} {
  utl::error FLW 83 "antenna violations after the ECO route"
}

# FILL, SUPPLIES AND VIEWS
fill_and_write_views $::env(ECO_DIR)
