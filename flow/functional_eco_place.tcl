set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/functional_eco_common.tcl
read_db $::env(ECO_INPUT)
set_dont_use $dont_use_cells
set_estimate_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
remove_fillers

# CHANGED NETS
# The nets whose pins the cone script changed lose their wires.
set changed [changed_nets $block]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 112 "[llength $changed] nets changed and lost their wires"

# LEGALISATION
# The new cells start next to their connections and move to sites with every start cell locked.
legalise_new_cells $block eco_cell

# GLOBAL ROUTE
guide_nets_without_wires

# The database is written before extraction, which stores the routed wires again in a form
# that the detailed router reads as diagonal segments (DRT-1010).
write_db $::env(ECO_OUTPUT)

# SETUP, SLEW, CAPACITANCE AND FANOUT
extract_with_calibrated_estimates slow $::env(REPORTS_DIR)/functional_eco_slow.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/timing_summary.tcl
set summary [open $::env(REPORTS_DIR)/functional_eco_place.txt w]
timing_summary "After the ECO placement, changed nets estimated" $summary
new_path_slack $summary max
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/functional_eco_place_electrical.rpt
if {[file size $::env(REPORTS_DIR)/functional_eco_place_electrical.rpt] > 0} {
  utl::error FLW 113 "slew, capacitance or fanout violations after the ECO placement"
}
