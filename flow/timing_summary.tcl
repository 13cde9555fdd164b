# SLACK PER CLOCK AND CORNER
# Setup WNS and TNS, and hold WNS, for each path group at each corner that
# the stage loaded (::corners).
proc timing_summary {title channel} {
  puts $channel $title
  puts $channel [format "%-14s %-6s %10s %10s %10s %10s" clock corner "setup WNS" "setup TNS" violations "hold WNS"]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  foreach clock [lsort $clocks] {
    foreach corner $::corners {
      set worst [find_timing_paths -path_delay max -corner $corner -path_group $clock -group_path_count 1]
      set setup "-"
      if {[llength $worst] > 0} {
        set setup [format %.3f [get_property [lindex $worst 0] slack]]
      }
      set tns 0.0
      set violations 0
      foreach path_end [find_timing_paths -path_delay max -corner $corner -path_group $clock \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set tns [expr {$tns + [get_property $path_end slack]}]
        incr violations
      }
      set worst [find_timing_paths -path_delay min -corner $corner -path_group $clock -group_path_count 1]
      set hold "-"
      if {[llength $worst] > 0} {
        set hold [format %.3f [get_property [lindex $worst 0] slack]]
      }
      puts $channel [format "%-14s %-6s %10s %10.3f %10d %10s" $clock $corner $setup $tns $violations $hold]
    }
  }
  puts $channel ""
}
