set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fill_views.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# DETAILED ROUTE
# The rounds took the wires off every net that they changed. Where none did,
# the route stands as it is. Otherwise the router takes the global route's
# guides, which the rounds brought up to date, and routes every signal net
# again: given the routed database, it routes all nets once more over their
# old wires (237,000 violations in the first pass), and it reads some of its
# own wire ends as diagonal segments (DRT-1010). The clock nets keep their
# wire, as the detailed-route stage's clock-first route laid it on Metal4 and
# Metal5, and the signals are routed around it, as that stage's second
# session routes them; a clock net that a round changed (an SRAM clock pin's
# delay cells) has no wire and is routed with the signals. Routed again with
# the signals, the clock wire went back to 90.2% on Metal4 and Metal5 in the
# first release build of 1.2. The clock nets that end on a pin off the
# routing grid, an SRAM's Metal2 clock pin or a forwarded clock's port, are
# routed again as well, as the signals are: their wire came back from the
# database with a short diagonal piece at that pin, which stopped the router
# (DRT-1010 on sram_clock_4, then on clk_cfg_o, in trials on the routed
# database of this release's trial build).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr unrouted
  }
}
utl::info FLW 86 "$unrouted signal nets without wires after the ECO rounds"
if {$unrouted > 0} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set off_grid [expr {[$net getBTermCount] > 0}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set off_grid 1
      }
    }
    if {[$net getSigType] eq "CLOCK" && !$off_grid} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 164 "$kept clock nets keep their wire; the other nets, the clock nets to macro pins and ports among them, are routed again"
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_[file tail $::env(ECO_DIR)].rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_arguments
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route {*}$route_arguments
  }
}
if {[check_antennas] > 0} {
  utl::error FLW 83 "antenna violations after the ECO route"
}

# FILL, SUPPLIES AND VIEWS
fill_and_write_views $::env(ECO_DIR)
