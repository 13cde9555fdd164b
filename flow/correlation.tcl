# FLOW-TO-SIGN-OFF TIMING CORRELATION
# One sign-off mode (MODE, MODE_SDC) and one corner (CORNER) of the database
# CORR_DB, with the parasitics that CORR_SPEF names, or, where it is empty,
# with the flow's own extraction (flow/parasitics.tcl). CORR_METHOD=round
# times it as an ECO round does, with calibrated placement estimates on the
# nets that have no wires (round_uncalibrated: as the rounds did before);
# CORR_METHOD=platform_vias extracts with the platform's via
# resistance, as the flow did before it took the kit's. The worst CORR_ENDPOINTS setup and hold endpoints go to CORR_OUT,
# a table of one endpoint a line: check, endpoint, slack, launch clock
# arrival, data delay (data arrival less launch clock arrival), capture clock
# arrival, library check (setup or hold time), and the rest of the required
# time (the check's clock edge, uncertainty and reconvergence pessimism), all
# in ns.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(CORR_DB)

if {$::env(CORR_SPEF) ne ""} {
  read_spef -corner $corner $::env(CORR_SPEF)
  set source "SPEF $::env(CORR_SPEF)"
} elseif {[info exists ::env(CORR_METHOD)] && $::env(CORR_METHOD) eq "round"} {
  # As an ECO round times its database: extraction on the routed nets and
  # calibrated placement estimates on those without wires.
  set_estimate_rc
  extract_with_calibrated_estimates $corner [file rootname $::env(CORR_OUT)].spef
  set source "ECO round's parasitics: calibrated placement estimates on nets without wires, flow extraction on the rest"
} elseif {[info exists ::env(CORR_METHOD)] && $::env(CORR_METHOD) eq "round_uncalibrated"} {
  # As the ECO rounds timed their database before the calibration: the
  # placement estimates of nets without wires are lost when the SPEF is read.
  set_estimate_rc
  estimate_parasitics -placement
  extract_corner $corner [file rootname $::env(CORR_OUT)].spef
  set source "ECO round's parasitics before calibration"
} elseif {[info exists ::env(CORR_METHOD)] && $::env(CORR_METHOD) eq "platform_vias"} {
  set_estimate_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file rootname $::env(CORR_OUT)].spef
  write_spef $spef
  read_spef -corner $corner $spef
  set source "flow extraction, platform via resistance"
} else {
  set_estimate_rc
  extract_corner $corner [file rootname $::env(CORR_OUT)].spef
  set source "flow extraction"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}
# Launch clock arrival: at the clock pin of the register that starts the
# path (the pin after the startpoint, in the path's pins from its end), or at
# the startpoint itself for an input port. The clock pin is found while the
# path ends stand and its arrival read after them, since reading an arrival
# can update the search and free them.
proc launch_clock_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return ""
  }
  set pins [[$path_end path] pins]
  set at [lsearch -exact $pins $start]
  if {$at < 0 || $at + 1 >= [llength $pins]} {
    return ""
  }
  return [get_full_name [lindex $pins [expr {$at + 1}]]]
}
set out [open $::env(CORR_OUT) w]
puts $out "# mode $::env(MODE), corner $corner, database $::env(CORR_DB), $source"
puts $out [join {check endpoint slack launch_clock data capture_clock library_check rest} \t]
set count $::env(CORR_ENDPOINTS)
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set first_arrival [expr {[get_property [lindex [get_property $path_end points] 0] arrival] * 1e-9}]
    lappend found [list [get_full_name [get_property $path_end endpoint]] [$path_end slack] \
      [$path_end data_arrival_time] [$path_end data_required_time] [$path_end target_clk_delay] \
      [$path_end margin] [launch_clock_pin $path_end] $first_arrival]
  }
  set rows {}
  foreach item $found {
    lassign $item endpoint slack arrival required capture library clock_pin first_arrival
    if {$clock_pin eq ""} {
      set launch $first_arrival
    } else {
      set launch [expr {[get_property [get_pins $clock_pin] arrival_${side}_rise] * 1e-9}]
    }
    # Setup: required = edge + capture - library + rest; hold: required =
    # edge + capture + library + rest, with the check's clock edge in rest
    # (the same in both timers) beside uncertainty and reconvergence
    # pessimism.
    if {$side eq "max"} {
      set rest [expr {$required - $capture + $library}]
    } else {
      set rest [expr {$required - $capture - $library}]
    }
    lappend rows [list $slack [join [list $check $endpoint [ns $slack] [ns $launch] \
      [ns [expr {$arrival - $launch}]] [ns $capture] [ns $library] [ns $rest]] \t]]
  }
  set written 0
  foreach row [lsort -real -index 0 $rows] {
    if {$written == $count} {
      break
    }
    puts $out [lindex $row 1]
    incr written
  }
}
close $out
