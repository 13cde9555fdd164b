set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FINAL_DIR)/hinterland_lwr.odb
source $platform_dir/setRC.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# PARASITICS
# OpenROAD's extraction with the platform's rules, one set for the corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(REPORTS_DIR)/route_${mode}_${corner}.spef
write_spef $spef

# CONSTRAINTS
# The sign-off mode's SDC with the tree built; the SPEF follows it, so that
# the port loads are timed with it.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

source $::env(FLOW_DIR)/timing_summary.tcl
set out [open $::env(REPORT_FILE) w]
timing_summary "Routed timing, mode $mode, corner $corner, constraints [file tail $::env(MODE_SDC)], extracted parasitics" $out
close $out
foreach clock [all_clocks] {
  set clock [get_full_name $clock]
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format end -digits 3 >> $::env(REPORT_FILE)
  report_checks -path_delay min -path_group $clock -group_path_count 1 -format end -digits 3 >> $::env(REPORT_FILE)
}
