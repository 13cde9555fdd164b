set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

# SCAN FLOPS
# Before the power grid: scan_replace crashes on IHP once the grid is built.
# Chains are stitched after global placement, in placement order.
scan_replace
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set clock_gate [string match sg13g2_*lgcp_* $master]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && !$clock_gate && $master ne "sg13g2_sdfrbp_1"} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 10 "[llength $plain] registers are not sg13g2_sdfrbp_1: [lrange $plain 0 9]"
}

write_db $::env(RESULTS_DIR)/2_scan.odb
