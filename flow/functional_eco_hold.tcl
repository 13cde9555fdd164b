set corners {fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/functional_eco_common.tcl
read_db $::env(ECO_INPUT)
set_dont_use $dont_use_cells
set_estimate_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

extract_with_calibrated_estimates fast $::env(REPORTS_DIR)/functional_eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/timing_summary.tcl
set summary [open $::env(REPORTS_DIR)/functional_eco_hold.txt w]
timing_summary "After the ECO placement, changed nets estimated" $summary
new_path_slack $summary min

# HOLD ON THE NEW PATHS
# A changed register's data input under the 0.08 ns margin of the release's ECO rounds is listed
# for a delay cell, which the route stage inserts; nothing else is repaired. The session writes no
# database, because extraction stores the wires in a form that the router misreads.
set margin 0.08
set listing [open $::env(ECO_HOLD_PINS) w]
set inserted 0
foreach pin [changed_endpoints] {
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {[get_property $path slack] < $margin} {
    puts $listing [get_full_name $pin]
    incr inserted
  }
}
close $listing
puts $summary "data inputs for a delay cell: $inserted"
close $summary
