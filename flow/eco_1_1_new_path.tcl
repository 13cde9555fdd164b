set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/eco_1_1_common.tcl
read_db $::env(REPORT_DB)
extract_corner $::env(CORNER) $::env(REPORTS_DIR)/eco_1_1_new_path_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set report [open $::env(REPORT_FILE) a]
puts $report "Routed database, functional mode, corner $::env(CORNER), extracted parasitics"
new_path_slack $report max
new_path_slack $report min
close $report
