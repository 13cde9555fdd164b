set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fill_views.tcl
source $::env(FLOW_DIR)/functional_eco_common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HOLD DELAY CELLS
# One at each data input that the hold session listed, placed with every other cell locked.
set pins {}
set listing [open $::env(ECO_HOLD_PINS)]
foreach name [split [string trim [read $listing]] "\n"] {
  if {$name ne ""} {
    lappend pins $name
  }
}
close $listing
proc hold_cell {inst} {
  return [string match $::env(ECO_PREFIX)hold_* [lindex [split [$inst getName] /] end]]
}
if {[llength $pins] > 0} {
  set_dont_use $dont_use_cells
  set number 0
  foreach pin $pins {
    incr number
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name $::env(ECO_PREFIX)hold_$number -net_name $::env(ECO_PREFIX)hold_net_$number
  }
  legalise_new_cells $block hold_cell
  foreach net [changed_nets $block] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  guide_nets_without_wires
}
utl::info FLW 117 "[llength $pins] hold delay cells"

# DETAILED ROUTE
# Only the changed nets are without wires; every other net keeps its route.
utl::info FLW 115 "[llength [nets_without_wires $block]] signal nets without wires before the ECO route"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/functional_eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_arguments
}
if {[check_antennas] > 0} {
  utl::error FLW 116 "antenna violations after the ECO route"
}
set open [nets_without_wires $block]
if {[llength $open] > 0} {
  utl::error FLW 118 "[llength $open] signal nets without wires after the ECO route: [lrange $open 0 4]"
}

# FILL, SUPPLIES AND VIEWS
fill_and_write_views $::env(ECO_DIR)
