set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# DETAILED ROUTE
# The router takes the global route's guides, which the ECO rounds brought up
# to date, and routes every signal net again: given the routed database, it
# routes all nets once more over their old wires (237,000 violations in the
# first pass), and it reads some of its own wire ends as diagonal segments
# (DRT-1010).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_arguments
}
if {[check_antennas] > 0} {
  utl::error FLW 83 "antenna violations after the ECO route"
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 84 "$violations placement violations after fill"
}

# SUPPLIES
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open [$iterm getName]
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 85 "[llength $open] supply pins unconnected: [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# VIEWS
set eco $::env(ECO_DIR)
file mkdir $eco
write_db $eco/hinterland_lwr.odb
write_def $eco/hinterland_lwr.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/hinterland_lwr.v
