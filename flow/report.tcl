set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set mode $::env(MODE)
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
set clocks [lsort $clocks]
set out [open $::env(REPORT_FILE) w]

# SUMMARY
# One corner is loaded, so that generated clocks take the slow latency on
# both sides of a path. Clocks are ideal until the tree is built.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out "Placed timing, mode $mode, slow corner (sg13g2 slow 1.08 V 125 C), constraints [file tail $::env(MODE_SDC)]"
puts $out [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out ""

# LOGIC DEPTH
# Levels count the cells after the launching register or port, buffers
# included.
proc levels {path_end} {
  set count 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr count
    }
  }
  return $count
}

# SLACK PER CLOCK
puts $out [format "%-12s %10s %10s %10s %10s" clock "setup WNS" "setup TNS" violations "hold WNS"]
set metrics [dict create mode $mode cells $cells cell_area_um2 [format %.0f $cell_area] \
  utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
set unit_worst [dict create]
foreach clock $clocks {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -path_group $clock]
  set worst ""
  set tns 0.0
  set violations 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unit [expr {[regexp {^(u_[a-z0-9_]+)/} $endpoint -> name] ? $name : "(ports)"}]
    if {[string match */SCD $endpoint]} {
      set unit "(scan data)"
    }
    if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
      dict set unit_worst $unit [list $slack [levels $path_end] [get_full_name [get_property $path_end startpoint]] $endpoint $clock]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violations
    }
  }
  set hold_ends [find_timing_paths -path_delay min -group_path_count 1 -path_group $clock]
  set hold "-"
  if {[llength $hold_ends] > 0} {
    set hold [format %.3f [get_property [lindex $hold_ends 0] slack]]
  }
  if {$worst eq ""} {
    set worst "-"
  } else {
    set worst [format %.3f $worst]
  }
  puts $out [format "%-12s %10s %10.3f %10d %10s" $clock $worst $tns $violations $hold]
  dict set metrics "${clock}_wns_ns" $worst
  dict set metrics "${clock}_tns_ns" [format %.3f $tns]
  dict set metrics "${clock}_hold_ns" $hold
}
puts $out ""

# WORST PATH PER UNIT
# By the endpoint's unit; scan data pins form a group of their own.
puts $out [format "%-16s %8s %6s  %s" unit slack levels "startpoint -> endpoint (clock)"]
foreach unit [lsort [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] slack depth start end clock
  puts $out [format "%-16s %8.3f %6d  %s -> %s (%s)" $unit $slack $depth $start $end $clock]
}
puts $out ""
close $out

# WORST PATHS
foreach clock $clocks {
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format full_clock \
    -fields {fanout} -digits 3 >> $::env(REPORT_FILE)
}

set metrics_file [open $::env(METRICS_FILE) w]
puts $metrics_file $metrics
close $metrics_file

# PLACEMENT DUMP
# Outline, core, macros, blockages and each cell's box with its top-level unit,
# in um, for the placement picture.
if {[info exists ::env(PLACEMENT_DUMP)]} {
  set dump [open $::env(PLACEMENT_DUMP) w]
  set die [$block getDieArea]
  puts $dump "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  puts $dump "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $dump "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set unit [expr {[regexp {^(u_[a-z]+)} [$inst getName] -> name] ? $name : "top"}]
    puts $dump "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $dump
}
