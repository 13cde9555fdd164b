set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(REPORT_DB)
set mode $::env(MODE)
set corner $::env(CORNER)

# PARASITICS
# Extracted as sign-off extracts them, with this corner's capacitance, and
# read ahead of the constraints, as sign-off reads them: on one database the
# two timers then agree (runs/correlation.rst).
extract_corner $corner $::env(REPORTS_DIR)/[file rootname [file tail $::env(REPORT_FILE)]].spef

# CONSTRAINTS
# The sign-off mode's SDC with the tree built.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/timing_summary.tcl
set out [open $::env(REPORT_FILE) w]
timing_summary "Routed timing of [file tail $::env(REPORT_DB)] in [file tail [file dirname $::env(REPORT_DB)]], mode $mode, corner $corner, constraints [file tail $::env(MODE_SDC)], extracted parasitics" $out
close $out
foreach clock [all_clocks] {
  set clock [get_full_name $clock]
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format end -digits 3 >> $::env(REPORT_FILE)
  report_checks -path_delay min -path_group $clock -group_path_count 1 -format end -digits 3 >> $::env(REPORT_FILE)
}
