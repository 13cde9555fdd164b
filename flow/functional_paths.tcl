# FUNCTIONAL ENDPOINTS AND SCAN STITCHES
# Routed timing in one mode and corner, extracted as sign-off extracts it, with
# the worst setup path of each clock among functional endpoints only: the
# scan data and scan enable pins of the scan flops (SCD, SCE) and the
# scan_out ports are left out of the choice, not out of the timing (no
# exception is set). Then the scan stitches (flow/scan_stitch.tcl): each from
# the previous scan flop or scan_in pin to the scan data pin, or from the last
# flop to scan_out, through any buffers, longest first. Written to
# REPORT_FILE. The script fails after writing the report when a stitch spans
# more than STITCH_LIMIT um (400). A database without wires (a placed one) is
# timed with placement estimates and ideal clocks, and the report says so.
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stitch_limit 400.0
if {[info exists ::env(STITCH_LIMIT)]} {
  set stitch_limit $::env(STITCH_LIMIT)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  extract_corner $::env(CORNER) $::env(REPORTS_DIR)/functional_paths_$::env(CORNER).spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "extracted parasitics"
} else {
  read_sdc $::env(MODE_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "no wires: placement estimates, ideal clocks"
}

proc scan_endpoint {name} {
  return [expr {[regexp {/(SCD|SCE)$} $name] || [string match scan_out* $name]}]
}

set out [open $::env(REPORT_FILE) w]
puts $out "Worst setup path per clock among functional endpoints of [file tail $::env(REPORT_DB)] in\
  [file tail [file dirname $::env(REPORT_DB)]], mode [file rootname [file tail $::env(MODE_SDC)]], corner $::env(CORNER),\
  $parasitics (flow/functional_paths.tcl)"
puts $out "Scan endpoints (SCD, SCE pins and scan_out ports) are skipped in the choice; nothing is excepted."
puts $out ""
puts $out [format "%-12s %10s %10s %8s  %s" clock "worst all" "functional" "skipped" "functional endpoint"]
set chosen {}
foreach clock [all_clocks] {
  set clock [get_full_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst_all [[lindex $paths 0] slack]
  set skipped 0
  set found ""
  foreach path $paths {
    set name [get_full_name [$path pin]]
    if {[scan_endpoint $name]} {
      incr skipped
      continue
    }
    set found $name
    set slack [$path slack]
    break
  }
  if {$found eq ""} {
    puts $out [format "%-12s %10.3f %10s %8d  %s" $clock [expr {$worst_all * 1e9}] - $skipped "(none: every endpoint is a scan endpoint)"]
    continue
  }
  puts $out [format "%-12s %10.3f %10.3f %8d  %s" $clock [expr {$worst_all * 1e9}] [expr {$slack * 1e9}] $skipped $found]
  lappend chosen $clock $found
}
close $out
foreach {clock pin} $chosen {
  set handle [open $::env(REPORT_FILE) a]
  puts $handle "\nWorst functional path of $clock"
  close $handle
  set endpoint [get_pins -quiet $pin]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $pin]
  }
  report_checks -path_delay max -to $endpoint -format full -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
}

# SCAN STITCHES
set stitches [lsort -real -decreasing -index 0 [scan_stitch_spans]]
set long {}
foreach stitch $stitches {
  if {[lindex $stitch 0] > $stitch_limit} {
    lappend long $stitch
  }
}
set handle [open $::env(REPORT_FILE) a]
puts $handle "\nScan stitches: from the previous scan flop's output or the scan_in pin to the scan data pin,\
  or from the last flop to scan_out, through buffers; span = x plus y between the two ends, wire =\
  routed length of the stitch's nets that carry it alone (- where none)"
puts $handle [stitch_summary $stitches]
set spans [lmap stitch $stitches {lindex $stitch 0}]
puts $handle "median [format %.1f [lindex [lsort -real $spans] [expr {[llength $spans] / 2}]]] um"
foreach limit {50 100 200 300 400} {
  set count 0
  foreach span $spans {
    if {$span > $limit} {
      incr count
    }
  }
  puts $handle "  over $limit um: $count"
}
puts $handle "Longest 15:"
puts $handle [format "  %8s  %8s  %-48s %s" "span um" "wire um" "from" "to"]
foreach stitch [lrange $stitches 0 14] {
  lassign $stitch span wire from to
  puts $handle [format "  %8.1f  %8s  %-48s %s" $span [expr {$wire < 0 ? "-" : [format %.1f $wire]}] $from $to]
}
if {[llength $long] > 0} {
  puts $handle "FAIL: [llength $long] stitches over $stitch_limit um"
} else {
  puts $handle "PASS: no stitch over $stitch_limit um"
}
close $handle
if {[llength $long] > 0} {
  utl::error FLW 92 "[llength $long] scan stitches over $stitch_limit um, the longest\
    [format %.1f [lindex $long 0 0]] um from [lindex $long 0 2] to [lindex $long 0 3]"
}
