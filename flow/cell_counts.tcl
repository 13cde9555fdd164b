set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design hinterland_lwr

# COUNTS
# ABC's buffers carry its numbered names; buffers that the RTL instantiates
# keep theirs. Ties come from constants, mostly flop resets and SRAM inputs.
set counts [dict create]
proc counted {key} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}
proc count {unit kind area} {
  global counts
  dict incr counts "$unit $kind"
  dict set counts "$unit ${kind}_area" [expr {[counted "$unit ${kind}_area"] + $area}]
}
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit [expr {[regexp {^([^/]+)/} $name -> top] ? $top : "(top level)"}]
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  set cell [$master getName]
  if {[$master isBlock]} {
    count $unit macro $area
    continue
  }
  count $unit all $area
  if {[string match sg13g2_buf_* $cell] && [regexp {(^|/)_[0-9]+_$} $name]} {
    count $unit abc_buffer $area
  } elseif {[string match sg13g2_tie* $cell]} {
    count $unit tie $area
  } else {
    count $unit logic $area
  }
  if {[$master isSequential] && ![string match sg13g2_*lgcp_* $cell]} {
    count $unit flop $area
  }
}

set out [open $::env(COUNT_FILE) w]
puts $out "Cell counts of the synthesised netlist (ABC area script, slow corner, hierarchy kept)."
puts $out "'logic' leaves out ABC's buffers and the tie cells; areas in um2."
puts $out ""
puts $out [format "%-16s %8s %8s %8s %8s %8s %10s %10s %6s" unit cells abc_buf ties logic flops "logic area" "flop area" macros]
foreach unit [concat [lsort [lsearch -all -inline -not -exact $units "(top level)"]] [list "(top level)"]] {
  if {[lsearch -exact $units $unit] < 0} {
    continue
  }
  set row {}
  foreach kind {all abc_buffer tie logic flop} {
    lappend row [counted "$unit $kind"]
  }
  puts $out [format "%-16s %8d %8d %8d %8d %8d %10.0f %10.0f %6d" $unit {*}$row \
    [counted "$unit logic_area"] [counted "$unit flop_area"] [counted "$unit macro"]]
}
set total {}
foreach kind {all abc_buffer tie logic flop macro} {
  set sum 0
  foreach unit $units {
    incr sum [counted "$unit $kind"]
  }
  dict set total $kind $sum
}
set logic_area 0.0
set all_area 0.0
foreach unit $units {
  set logic_area [expr {$logic_area + [counted "$unit logic_area"]}]
  set all_area [expr {$all_area + [counted "$unit all_area"]}]
}
puts $out [format "%-16s %8d %8d %8d %8d %8d %10.0f %10s %6d" total [dict get $total all] [dict get $total abc_buffer] \
  [dict get $total tie] [dict get $total logic] [dict get $total flop] $logic_area "" [dict get $total macro]]
puts $out ""
puts $out [format "standard cells %d, without ABC buffers and ties %d; cell area %.0f um2, without them %.0f um2" \
  [dict get $total all] [dict get $total logic] $all_area $logic_area]
close $out
