# FUNCTIONAL ENDPOINTS AND SCAN STITCHES
# Routed timing in one mode and corner, extracted as sign-off extracts it, with
# the worst setup path of each clock among functional endpoints only: the
# scan data and scan enable pins of the scan flops (SCD, SCE) and the
# scan_out ports are left out of the choice, not out of the timing (no
# exception is set). Then the scan stitches: the span from each scan data
# pin's driver, longest first. Written to REPORT_FILE.
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
extract_corner $::env(CORNER) $::env(REPORTS_DIR)/functional_paths_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc scan_endpoint {name} {
  return [expr {[regexp {/(SCD|SCE)$} $name] || [string match scan_out* $name]}]
}

set out [open $::env(REPORT_FILE) w]
puts $out "Worst setup path per clock among functional endpoints of [file tail $::env(REPORT_DB)] in\
  [file tail [file dirname $::env(REPORT_DB)]], mode [file rootname [file tail $::env(MODE_SDC)]], corner $::env(CORNER),\
  extracted parasitics (flow/functional_paths.tcl)"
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
# For each scan data pin, the distance from its driver's output pin to it
# (x plus y between pin box centres): the stitch's own span, whatever else
# the net drives.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set stitches {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  set net [$scd getNet]
  set source "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {$source eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      utl::error FLW 90 "scan data pin [$inst getName]/SCD has no driver"
    }
    set from_xy [centre [[lindex [$bterm getBPins] 0] getBBox]]
    set from [$bterm getName]
  } else {
    set from_xy [centre [$source getBBox]]
    set from [$source getName]
  }
  set to_xy [centre [$scd getBBox]]
  set span [expr {(abs([lindex $from_xy 0] - [lindex $to_xy 0]) + abs([lindex $from_xy 1] - [lindex $to_xy 1])) / $dbu}]
  lappend stitches [list $span $from [$inst getName]]
}
set spans [lmap stitch $stitches {lindex $stitch 0}]
set handle [open $::env(REPORT_FILE) a]
puts $handle "\nScan stitches: [llength $stitches] scan data pins; span from the driving pin, x plus y:\
  total [format %.0f [tcl::mathop::+ {*}$spans]] um, median [format %.1f [lindex [lsort -real $spans] [expr {[llength $spans] / 2}]]] um"
foreach limit {50 100 200 400 800} {
  set count 0
  foreach span $spans {
    if {$span > $limit} {
      incr count
    }
  }
  puts $handle "  over $limit um: $count"
}
puts $handle "Longest 15:"
puts $handle [format "  %8s  %-48s %s" "span um" "driving pin" "scan flop"]
foreach stitch [lrange [lsort -real -decreasing -index 0 $stitches] 0 14] {
  lassign $stitch span from to
  puts $handle [format "  %8.1f  %-48s %s" $span $from $to]
}
close $handle
