set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fill_views.tcl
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
if {[llength $pins] > 0} {
  source $::env(FLOW_DIR)/eco_1_1_common.tcl
  set_dont_use $dont_use_cells
  set number 0
  foreach pin $pins {
    incr number
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name $::env(ECO_PREFIX)hold_$number -net_name $::env(ECO_PREFIX)hold_net_$number
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *$::env(ECO_PREFIX)hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {[check_placement -verbose] > 0} {
    utl::error FLW 114 "placement violations after the hold delay cells"
  }
  foreach net [changed_nets $block] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
  global_route -verbose
}
utl::info FLW 117 "[llength $pins] hold delay cells"

# DETAILED ROUTE
# Only the changed nets are without wires; every other net keeps its route.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr unrouted
  }
}
utl::info FLW 115 "$unrouted signal nets without wires before the ECO route"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_1_1_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_arguments
}
if {[check_antennas] > 0} {
  utl::error FLW 116 "antenna violations after the ECO route"
}
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::error FLW 118 "[llength $open] signal nets without wires after the ECO route: [lrange $open 0 4]"
}

# FILL, SUPPLIES AND VIEWS
fill_and_write_views $::env(ECO_DIR)
