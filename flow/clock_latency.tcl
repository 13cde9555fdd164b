# CLOCK LATENCY BY BRANCH
# Each sink's rising clock arrival, the mean of early and late, for each
# clock and corner as the SDC helper measures it, grouped by the clock gate
# whose tree it hangs on. Registers and macro clock pins.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return "(port)"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master] || [string match sg13g2_mux2_* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc sink_latencies {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$name ne "CLK" && ![string match *_CLK $name]} {
        continue
      }
      set vertex [lindex [[sta::find_pin [$inst getName]/$name] vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict for {corner time} $corners {
          dict lappend found [list $clock $corner [branch_of $iterm]] \
            [list [expr {$time * 1e9}] [expr {[$master isBlock] ? "macro" : "register"}]]
        }
      }
    }
  }
  return $found
}

proc report_branches {{channel stdout}} {
  puts $channel [format "%-14s %-6s %-40s %6s %6s %7s %7s %7s" clock corner "branch (gate)" sinks macros min mean max]
  set branches [sink_latencies]
  foreach branch [lsort [dict keys $branches]] {
    set values {}
    set macros 0
    foreach sink [dict get $branches $branch] {
      lappend values [lindex $sink 0]
      if {[lindex $sink 1] eq "macro"} {
        incr macros
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-14s %-6s %-40s %6d %6d %7.3f %7.3f %7.3f" {*}$branch [llength $values] $macros \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return $branches
}

# A pin's rising arrival of CLOCK at the slow corner, on the current
# parasitics (the tree stage's estimates, an ECO round's extraction).
proc clock_rise {pin_name {clock clk_core}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock slow]} {
    utl::error FLW 59 "no $clock arrival at the slow corner on $pin_name"
  }
  return [dict get $arrivals $clock slow]
}

# The mean rising arrival at the slow corner of the registers of the wrapper
# that holds the macro MACRO (the instances under the macro's parent module),
# on the current parasitics.
proc wrapper_register_mean {macro} {
  set wrapper [file dirname [$macro getName]]
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $wrapper/* [$inst getName]] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend times [clock_rise [$inst getName]/CLK]
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 62 "no registers in $wrapper"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
