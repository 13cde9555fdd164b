set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_1_place_gp.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# SCAN CHAINS
# Eight chains on the scan ports that the RTL declares, each in placement
# order, with every domain on one chain: in shift mode scan_clk clocks all
# registers through one tree.
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# A chain must not end on the first stage of a reset synchroniser, the flop
# that samples rst_core_n or rst_cfg_n, which are asynchronous. Where a chain
# ends on one, that flop trades places with the one before it.
set reset_ports {rst_core_n rst_cfg_n}
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc is_first_stage {inst} {
  global reset_ports
  return [expr {[lsearch -exact $reset_ports [port_behind [[$inst findITerm D] getNet]]] >= 0}]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set last_net [$out getNet]
  set last [$last_net getFirstDriverInst]
  if {![is_first_stage $last]} {
    continue
  }
  set before_net [[$last findITerm SCD] getNet]
  set before [$before_net getFirstDriverInst]
  set earlier_net [[$before findITerm SCD] getNet]
  disconnect_pin [$before_net getName] [$last getName]/SCD
  disconnect_pin [$earlier_net getName] [$before getName]/SCD
  disconnect_pin [$last_net getName] [$out getName]
  connect_pin [$earlier_net getName] [$last getName]/SCD
  connect_pin [$last_net getName] [$before getName]/SCD
  connect_pin [$before_net getName] [$out getName]
  utl::info FLW 20 "scan_out\[$chain\] moved from [$last getName] to [$before getName]"
}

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
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 22 "$violations placement violations"
}
estimate_parasitics -placement

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
