set corner $::env(CLOCK_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set out [open $::env(CLOCK_REPORT) w]
set failures 0

proc say {line} {
  puts $::out $line
  puts $line
}
proc judge {figure corner value limit worst} {
  if {$value <= $limit + 1e-9} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  say [format "%s %s %s: %.3f ns, limit %.1f ns, worst %s" $verdict $corner $figure $value $limit $worst]
}
# A figure that can't be computed ends the report as a failure.
proc stop {reason} {
  say "FAIL $::corner: $reason"
  close $::out
  exit 1
}

# DATABASE
set database $::env(CLOCK_DB)
if {![file readable $database]} {
  stop "cannot read database $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database $database holds no design"
}

# CONSTRAINTS AND PARASITICS
# One corner per session: with several loaded, a generated clock's latency
# mixes them. A routed database is extracted as sign-off extracts it, with
# this corner's capacitance; a placed one gets placement estimates, with
# clock nets on the clock layers as the flow routes them.
source $::env(FLOW_DIR)/parasitics.tcl
set_estimate_rc
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corner $corner $::env(CLOCK_WORK)/[file rootname [file tail $database]]_$corner.spef
  file delete [$block getName].totCap
  set parasitics "extracted ([file tail $platform_dir/rcx_patterns.rules], capacitance of the $corner corner)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

say "Clock-tree report, corner $corner ([dict get $cell_views $corner])"
say "database $database, constraints [file tail $::env(CLOCK_SDC)], propagated clocks, parasitics $parasitics"
say "Arrival: the mean of early and late arrival (5% derates) of the active edge, from the clk_smp pin."
say "The specification gives the limits at the slow corner; every corner is held to them here."
say ""

# SINKS
# Register clock pins (clock gates aside) and macro pins that a clock
# reaches, each with its clock and arrival in ns.
set sinks {}
set sink_iterms {}
set unclocked {}
set ambiguous {}
set fanout_worst 0
set fanout_net ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ($kind eq "register" && $name ne "CLK") || ($kind eq "macro" && ![string match *CLK $name])} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/$name]
    set pin_name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set edge [expr {$kind eq "register" ? [::clock_arrival::active_edge $vertex] : "rise"}]
    if {$edge eq ""} {
      set edge rise
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
    if {[dict size $arrivals] == 0} {
      if {$kind eq "register"} {
        lappend unclocked $pin_name
      }
      continue
    }
    if {[dict size $arrivals] > 1} {
      lappend ambiguous "$pin_name ([dict keys $arrivals])"
      continue
    }
    set clock [lindex [dict keys $arrivals] 0]
    set time [expr {[dict get $arrivals $clock $corner] * 1e9}]
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $fanout_worst} {
      set fanout_worst $loads
      set fanout_net [$net getName]
    }
    dict set sinks $pin_name [list $clock $kind $time]
    dict set sink_iterms $pin_name $iterm
  }
}
if {[dict size $sinks] == 0} {
  stop "no register or macro clock pin carries a clock"
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] registers without a clock, first [lindex [lsort $unclocked] 0]"
}
if {[llength $ambiguous] > 0} {
  stop "[llength $ambiguous] sinks reached by more than one clock, first [lindex [lsort $ambiguous] 0]"
}

# CLOCK TREE
# A leaf of a built tree drives at most 8 loads, the kit's fanout limit,
# antenna diodes aside; without a tree the root gates drive the sinks
# directly.
say [format "largest fanout of a net at the sinks: %d (%s)" $fanout_worst $fanout_net]
if {$fanout_worst > 8} {
  say "FAIL $corner clock tree: $fanout_net drives $fanout_worst loads, more than a leaf of a tree (8)"
  incr failures
}
say ""

# INSERTION BY SINK CLASS
# Forwarded clocks: the generated clock's arrival at its port, which OpenSTA
# takes through the forwarding buffer from clk_smp.
set classes {}
dict for {pin sink} $sinks {
  lassign $sink clock kind time
  set class [expr {$kind eq "macro" ? "macro" : $clock}]
  dict lappend classes $class [list $time $pin]
}
foreach port {clk_core_o clk_cfg_o} {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $port $corner]} {
    stop "no clock arrival at the port $port"
  }
  dict lappend classes $port [list [expr {[dict get $arrivals $port $corner] * 1e9}] $port]
}
set labels {clk_smp "clk_smp registers" clk_core "clk_core registers" clk_cfg "clk_cfg registers"
  macro "SRAM clock pins" clk_core_o "port clk_core_o" clk_cfg_o "port clk_cfg_o"}
proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $entries]}]]
}
say [format "%-20s %6s %7s %7s %7s  %s" "sink class" sinks min mean max "latest sink"]
foreach class {clk_smp clk_core clk_cfg macro clk_core_o clk_cfg_o} {
  if {![dict exists $classes $class]} {
    stop "no sinks of class [dict get $labels $class]"
  }
  lassign [extremes [dict get $classes $class]] first last mean
  say [format "%-20s %6d %7.3f %7.3f %7.3f  %s" [dict get $labels $class] [llength [dict get $classes $class]] \
    [lindex $first 0] $mean [lindex $last 0] [lindex $last 1]]
}
set counter 0
set capture 0
foreach entry [dict get $classes clk_smp] {
  if {[string match u_clocks/* [lindex $entry 1]]} {
    incr counter
  }
  if {[string match u_capture/* [lindex $entry 1]]} {
    incr capture
  }
}
# The first clock gate or mux upstream of a pin, through buffers: branch_of.
source $::env(FLOW_DIR)/clock_latency.tcl
set macro_clocks {}
set macro_gates {}
foreach entry [dict get $classes macro] {
  set pin [lindex $entry 1]
  lappend macro_clocks [lindex [dict get $sinks $pin] 0]
  lappend macro_gates [branch_of [dict get $sink_iterms $pin]]
}
say "clk_smp registers include $counter phase counter and $capture capture registers."
say "SRAM clock pins carry [lsort -unique $macro_clocks] from [join [lsort -unique $macro_gates] {, }]."
say ""
set insertion_limit {clk_smp 2.7 clk_core 3.0 clk_cfg 3.0 macro 3.0}
foreach class {clk_smp clk_core clk_cfg macro} {
  lassign [extremes [dict get $classes $class]] first last mean
  judge "insertion to [dict get $labels $class]" $corner [lindex $last 0] [dict get $insertion_limit $class] [lindex $last 1]
}
say ""

# SRAM CLOCK ADVANCE
# Each SRAM clock pin against the mean arrival of its wrapper's registers,
# which drive its inputs and take its outputs. The plan sets 0.1 to 0.3 ns
# ahead at the slow corner; the other corners are shown and not judged.
set advance_low 0.1
set advance_high 0.3
say [format "%-36s %8s %8s %8s" "SRAM clock pin" arrival registers advance]
set advance_failures {}
foreach entry [lsort -index 1 [dict get $classes macro]] {
  set pin [lindex $entry 1]
  set wrapper [file dirname [file dirname $pin]]
  set times {}
  dict for {sink_pin sink} $sinks {
    if {[string match $wrapper/* $sink_pin] && [string match */CLK $sink_pin] && ![string match */*_CLK $sink_pin]} {
      lappend times [lindex $sink 2]
    }
  }
  if {[llength $times] == 0} {
    stop "no registers of $wrapper beside $pin"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set advance [expr {$mean - [lindex $entry 0]}]
  say [format "%-36s %8.3f %8.3f %+8.3f" $pin [lindex $entry 0] $mean $advance]
  if {$advance < $advance_low - 1e-9 || $advance > $advance_high + 1e-9} {
    lappend advance_failures [format "%s %+.3f" $pin $advance]
  }
}
if {$corner eq "slow"} {
  if {[llength $advance_failures] == 0} {
    say [format "PASS slow SRAM clock advance: every pin %.1f to %.1f ns ahead of its wrapper's registers" $advance_low $advance_high]
  } else {
    incr failures
    say [format "FAIL slow SRAM clock advance: %d pins outside %.1f to %.1f ns: %s" [llength $advance_failures] \
      $advance_low $advance_high [join $advance_failures {, }]]
  }
} else {
  say "SRAM clock advance not judged at the $corner corner"
}
say ""

# SKEW PER DOMAIN
# Registers of the domain, counter and macro clock pins included; the
# forwarded-clock ports are not sinks of a domain.
set domains {clk_smp clk_core clk_cfg}
set skew_limit 0.6
foreach domain $domains {
  set entries {}
  dict for {pin sink} $sinks {
    if {[lindex $sink 0] eq $domain} {
      lappend entries [list [lindex $sink 2] $pin]
    }
  }
  lassign [extremes $entries] first last mean
  judge "skew in $domain ([llength $entries] sinks)" $corner [expr {[lindex $last 0] - [lindex $first 0]}] $skew_limit \
    [format "%s %.3f, %s %.3f" [lindex $last 1] [lindex $last 0] [lindex $first 1] [lindex $first 0]]
}
say ""

# CROSS-DOMAIN PATHS
# Every endpoint that a path from another domain reaches, with every
# register or macro clock pin of that domain in its fan-in through enabled
# arcs; the difference is capture arrival minus launch arrival. Scan data
# pins (SCD) are timed in this mode too, and are judged apart from the
# functional pins.
# A startpoint or endpoint's clock pins: the pin itself if it is a sink,
# else the sinks of its instance (both ports of a two-port macro).
proc clock_pins_of {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::sinks $name]} {
    return [list $name]
  }
  set inst [get_full_name [$pin instance]]
  set found {}
  foreach port {CLK A_CLK B_CLK} {
    if {[dict exists $::sinks $inst/$port]} {
      lappend found $inst/$port
    }
  }
  return $found
}
proc keep_worst {key difference launch_pin endpoint} {
  upvar worst worst
  if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $difference $launch_pin $endpoint]
  }
}
set worst {}
set pairs {}
set cross_limit 0.6
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} {
      continue
    }
    set endpoints {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set capture_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
      if {$capture_pin in [clock_pins_of $endpoint]} {
        dict set endpoints [get_full_name $endpoint] [list $capture_pin $endpoint]
      }
    }
    dict for {endpoint entry} $endpoints {
      lassign $entry capture_pin endpoint_pin
      set kind [expr {[string match */SCD $endpoint] ? "scan" : "data"}]
      set capture_time [lindex [dict get $sinks $capture_pin] 2]
      foreach start [get_fanin -to $endpoint_pin -flat -startpoints_only -trace_arcs enabled] {
        foreach launch_pin [clock_pins_of $start] {
          if {[lindex [dict get $sinks $launch_pin] 0] ne $launch} {
            continue
          }
          set difference [expr {$capture_time - [lindex [dict get $sinks $launch_pin] 2]}]
          dict incr pairs [list $launch $capture $kind]
          dict incr pairs $kind
          keep_worst [list $launch $capture $kind] $difference $launch_pin $endpoint
          keep_worst $kind $difference $launch_pin $endpoint
        }
      }
    }
  }
}
say [format "%-8s    %-8s %-5s %6s %8s  %s" launch capture pins pairs "largest" "launch clock pin -> endpoint"]
foreach launch $domains {
  foreach capture $domains {
    foreach kind {data scan} {
      set key [list $launch $capture $kind]
      if {[dict exists $pairs $key]} {
        say [format "%-8s -> %-8s %-5s %6d %+8.3f  %s -> %s" $launch $capture $kind [dict get $pairs $key] {*}[dict get $worst $key]]
      }
    }
  }
}
say "Pairs of clock domains not listed have no register-to-register path."
say ""
if {![dict exists $pairs data]} {
  stop "no cross-domain register-to-register path found"
}
foreach {kind label} {data "functional data pins" scan "scan data pins (SCD)"} {
  if {[dict exists $pairs $kind]} {
    lassign [dict get $worst $kind] difference launch_pin endpoint
    judge "arrival difference on cross-domain paths, $label, [dict get $pairs $kind] pairs" $corner [expr {abs($difference)}] \
      $cross_limit [format "%+.3f ns, %s -> %s" $difference $launch_pin $endpoint]
  }
}
say ""
say [expr {$failures ? "CLOCK REPORT $corner: FAIL ($failures)" : "CLOCK REPORT $corner: PASS"}]
close $out
exit [expr {$failures > 0}]
