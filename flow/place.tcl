set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_1_place_gp.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# SCAN CHAINS
# execute_dft_plan makes the 8 chains on the scan ports that the RTL declares
# and connects every scan enable. Its order is then replaced twice, by
# flow/scan_stitch.tcl and flow/scan_order.py: here from the global placement,
# so that repair sees stitches of their final length, and again after
# detailed placement. Domains are mixed on every chain: in shift mode
# scan_clk clocks all registers through one tree.
source $::env(FLOW_DIR)/scan_stitch.tcl
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
set scan_work $::env(RESULTS_DIR)/3_scan_order
restitch_scan_chains ${scan_work}_global.txt
utl::info FLW 23 "scan stitches from global placement: [stitch_summary [scan_stitch_spans]]"

# The ties that held scan_out low before stitching now drive nothing.
set unloaded {}
foreach inst [$block getInsts] {
  foreach pin {L_HI L_LO} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] == 1 && [[$iterm getNet] getBTermCount] == 0} {
      lappend unloaded [list [$inst getName] [[$iterm getNet] getName]]
    }
  }
}
foreach tie $unloaded {
  lassign $tie inst net
  delete_instance $inst
  delete_net $net
}
utl::info FLW 21 "removed [llength $unloaded] unloaded ties"

# REPAIR
# Port buffers, then electrical and setup repair at both corners, as the
# flow's resize stage does, and setup repair before the clock tree.
buffer_ports
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -verbose

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring

# SCAN CHAINS AGAIN
# Repair and detailed placement moved the flops: the chains are stitched
# again in the same way from the legal placement, the buffers on the old
# stitches removed, the new stitches repaired and the placement legalised.
estimate_parasitics -placement
set removed [restitch_scan_chains ${scan_work}_detailed.txt]
utl::info FLW 24 "scan chains stitched again after detailed placement; $removed buffers of the old stitches removed"
estimate_parasitics -placement
repair_design -verbose
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 22 "$violations placement violations"
}
estimate_parasitics -placement
utl::info FLW 25 "scan stitches after detailed placement: [stitch_summary [scan_stitch_spans]]"

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
