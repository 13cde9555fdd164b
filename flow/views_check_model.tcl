# READ-BACK: TIMING MODEL
# OpenSTA reads the model as the one instance of the wrapper that the flat
# session wrote, under the flat SDC's port constraints, and each data port's
# worst setup and hold slack must agree with the block's flat timing within
# 2% of the period of the port's clock. Any failure exits 1.
set model $::env(CHECK_MODEL)
set work $::env(CHECK_WORK)
set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
set report_path $::env(CHECK_REPORT)
set tolerance_share 0.02

proc fail {message} {
  global failures
  lappend failures $message
}
set failures {}

# FLAT TIMING
set flat_slack {}
set signed_off {}
set direction_of {}
set arrival {}
set handle [open $work/flat.txt r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^port (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction setup hold signed_setup signed_hold]} {
    dict set flat_slack $name [list $setup $hold]
    dict set signed_off $name [list $signed_setup $signed_hold]
    dict set direction_of $name $direction
  } elseif {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> name early late]} {
    dict set arrival $name [list $early $late]
  } elseif {$line ne ""} {
    error "unread line in $work/flat.txt: $line"
  }
}
close $handle
if {[dict size $flat_slack] == 0} {
  error "$work/flat.txt holds no port"
}

# FLAT SDC
# Each command of the flat SDC is run in an interpreter of its own, whose
# commands only record their arguments; object queries return tagged lists.
set reader [interp create -safe]
$reader eval {
  set commands {}
  foreach query {get_ports get_pins get_clocks} {
    proc $query {names} "return \[list [string range $query 4 end] \$names\]"
  }
  proc current_design {args} {}
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
      set_input_delay set_output_delay set_load set_case_analysis set_timing_derate set_driving_cell
      set_max_delay set_false_path set_max_transition set_max_capacitance set_max_fanout} {
    proc $command {args} "lappend ::commands \[list $command \$args\]"
  }
}
set handle [open $::env(CHECK_FLAT_SDC) r]
set text [read $handle]
close $handle
$reader eval $text
set commands [$reader eval {set commands}]
interp delete $reader

# options ARGUMENTS: a dict of the options with values, the flags, and the
# positional arguments under "positional".
proc options {arguments} {
  set valued {-name -period -waveform -source -master_clock -edges -divide_by -clock -reference_pin
    -from -to -through -lib_cell -pin -pin_load -wire_load}
  set found {positional {} flags {}}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    set next [lindex $arguments [expr {$i + 1}]]
    if {($word in $valued && $i + 1 < [llength $arguments]) || ($word in {-setup -hold} && [string is double -strict $next])} {
      dict set found $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend found flags $word
    } else {
      dict lappend found positional $word
    }
  }
  return $found
}

# names OBJECTS KIND: the names of tagged objects, which may be nested lists.
proc names {objects kind} {
  if {[llength $objects] == 2 && [lindex $objects 0] in {ports pins clocks}} {
    if {[lindex $objects 0] ne $kind} {
      error "expected $kind, found [lindex $objects 0]"
    }
    return [lindex $objects 1]
  }
  set found {}
  foreach object $objects {
    lappend found {*}[names $object $kind]
  }
  return $found
}

# WRAPPER CONSTRAINTS
# Clocks on the block's ports stay. A generated clock on a pin inside the
# block is gone with the block's netlist; a forwarded clock derived from it is
# derived from the root clock with the same edges. The model relates every arc
# to the root clock, so paths between a forwarded clock and the root get the
# divided clock's cycle as a multicycle path. A budget with -reference_pin
# counts from the flat clock arrival at that pin. Derates, clock uncertainty
# and the driving cell are left out on both sides, as in the model.
set root_port {}
set root_period {}
set generated {}
set delays {}
set clock_sdc {}
set sdc {}
foreach command $commands {
  lassign $command name arguments
  set option [options $arguments]
  switch $name {
    create_clock {
      set clock [dict get $option -name]
      dict set root_port $clock [names [lindex [dict get $option positional] end] ports]
      dict set root_period $clock [dict get $option -period]
      lappend clock_sdc "create_clock -name $clock -period [dict get $option -period] \[get_ports {[dict get $root_port $clock]}\]"
    }
    create_generated_clock {
      set target [lindex [dict get $option positional] end]
      dict set generated [dict get $option -name] [dict create master [names [dict get $option -master_clock] clocks] \
        edges [expr {[dict exists $option -edges] ? [dict get $option -edges] : ""}] \
        divide [expr {[dict exists $option -divide_by] ? [dict get $option -divide_by] : ""}] \
        kind [lindex $target 0] target [lindex $target 1]]
    }
    set_input_delay -
    set_output_delay {
      lassign [dict get $option positional] value ports
      set clock [names [dict get $option -clock] clocks]
      set minmax [expr {"-max" in [dict get $option flags] ? "-max" : "-min"}]
      if {[dict exists $option -reference_pin]} {
        set pin [names [dict get $option -reference_pin] pins]
        if {![dict exists $arrival $pin]} {
          error "no flat arrival for reference pin $pin"
        }
        set late [expr {($name eq "set_input_delay") == ($minmax eq "-max")}]
        set shift [lindex [dict get $arrival $pin] $late]
        set value [expr {$name eq "set_input_delay" ? $value + $shift : $value - $shift}]
      }
      foreach port [names $ports ports] {
        dict lappend delays $port $clock
        lappend sdc [format "%s %.4f -clock \[get_clocks {%s}\] %s -add_delay \[get_ports {%s}\]" $name $value $clock $minmax $port]
      }
    }
    set_load {
      lappend sdc "set_load -pin_load [dict get $option -pin_load] \[get_ports {[names [lindex [dict get $option positional] end] ports]}\]"
    }
    set_case_analysis {
      lassign [dict get $option positional] value ports
      lappend sdc "set_case_analysis $value \[get_ports {[names $ports ports]}\]"
    }
    set_max_delay {
      lappend sdc "set_max_delay [lindex [dict get $option positional] end] [dict get $option flags] -from \[get_ports {[names [dict get $option -from] ports]}\]"
    }
    set_false_path {
      lappend sdc "set_false_path [dict get $option flags] -from \[get_ports {[names [dict get $option -from] ports]}\]"
    }
    set_clock_uncertainty -
    set_propagated_clock -
    set_timing_derate -
    set_driving_cell {
    }
    default {
      error "flat SDC command $name has no wrapper form"
    }
  }
}

# FORWARDED CLOCKS
set period $root_period
set multiple {}
dict for {clock definition} $generated {
  if {[dict get $definition kind] ne "ports"} {
    continue
  }
  set master [dict get $definition master]
  set edges ""
  set divide 1
  set factor 1
  if {[dict exists $generated $master]} {
    set inner [dict get $generated $master]
    if {[dict get $definition divide] ne "1" || [dict get $inner kind] ne "pins"} {
      error "forwarded clock $clock: only a divide-by-1 copy of a clock inside the block is supported"
    }
    set edges [dict get $inner edges]
    set divide [dict get $inner divide]
    set root [dict get $inner master]
    if {$edges ne ""} {
      set factor [expr {([lindex $edges 2] - [lindex $edges 0]) / 2}]
    } else {
      set factor $divide
    }
    dict set multiple $clock [list $root $factor]
  } else {
    set root $master
    set edges [dict get $definition edges]
    set divide [dict get $definition divide]
    if {$edges eq "" && $divide ne "1"} {
      error "forwarded clock $clock divides its root clock $root inside the block"
    }
  }
  if {![dict exists $root_port $root]} {
    error "forwarded clock $clock: $root is no clock on a port"
  }
  set derivation [expr {$edges ne "" ? "-edges {$edges}" : "-divide_by $divide"}]
  lappend clock_sdc "create_generated_clock -name $clock -source \[get_ports {[dict get $root_port $root]}\] -master_clock $root $derivation \[get_ports {[dict get $definition target]}\]"
  dict set period $clock [expr {$factor * [dict get $root_period $root]}]
}
dict for {clock value} $period {
  lappend clock_sdc "set_propagated_clock \[get_clocks {$clock}\]"
}
dict for {clock relation} $multiple {
  lassign $relation root factor
  set hold [expr {$factor - 1}]
  lappend sdc "set_multicycle_path $factor -setup -end -from \[get_clocks {$clock}\] -to \[get_clocks {$root}\]"
  lappend sdc "set_multicycle_path $hold -hold -end -from \[get_clocks {$clock}\] -to \[get_clocks {$root}\]"
  lappend sdc "set_multicycle_path $factor -setup -start -from \[get_clocks {$root}\] -to \[get_clocks {$clock}\]"
  lappend sdc "set_multicycle_path $hold -hold -start -from \[get_clocks {$root}\] -to \[get_clocks {$clock}\]"
}
set handle [open $work/wrapper.sdc w]
puts $handle [join [concat $clock_sdc $sdc] "\n"]
close $handle

# MODEL IN THE WRAPPER
read_liberty $model
read_verilog $work/wrapper.v
link_design hinterland_lwr_wrapper
sta::redirect_string_begin
read_sdc $work/wrapper.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "wrapper.sdc: $line"
  }
}

# COMPARISON
proc slack_value {text} {
  if {[string is double -strict $text] && abs($text) < 1e20} {
    return $text
  }
  return ""
}
set rows {}
set worst {}
set compared 0
foreach port [lsort -dictionary [dict keys $delays]] {
  set clocks [lsort -unique [dict get $delays $port]]
  set periods {}
  foreach clock $clocks {
    lappend periods [dict get $period $clock]
  }
  set tolerance [expr {$tolerance_share * [tcl::mathfunc::min {*}$periods]}]
  if {![dict exists $flat_slack $port]} {
    fail "$port: no flat slack"
    continue
  }
  set wrapper_port [get_ports $port]
  set model_slack [list [get_property $wrapper_port slack_max] [get_property $wrapper_port slack_min]]
  set kind [expr {[dict get $direction_of $port] eq "input" ? "input-to-register" : "register-to-output"}]
  foreach check {setup hold} index {0 1} {
    set flat [slack_value [lindex [dict get $flat_slack $port] $index]]
    set modelled [slack_value [lindex $model_slack $index]]
    if {$flat eq "" && $modelled eq ""} {
      lappend rows [format "%-18s %-5s %-10s %6.2f %6.3f %8s %8s %8s %8s  unconstrained in both" $port $check [join $clocks ,] [tcl::mathfunc::min {*}$periods] $tolerance - - - -]
      continue
    }
    if {$flat eq "" || $modelled eq ""} {
      fail "$port $check: flat slack [lindex [dict get $flat_slack $port] $index], model slack [lindex $model_slack $index]"
      lappend rows [format "%-18s %-5s %-10s %6.2f %6.3f %8s %8s %8s %8s  FAIL" $port $check [join $clocks ,] [tcl::mathfunc::min {*}$periods] $tolerance \
        [lindex [dict get $flat_slack $port] $index] [lindex $model_slack $index] - [lindex [dict get $signed_off $port] $index]]
      continue
    }
    incr compared
    set difference [expr {$modelled - $flat}]
    set verdict ok
    if {abs($difference) > $tolerance} {
      set verdict FAIL
      fail [format "%s %s: model slack %.3f, flat %.3f, difference %.3f over %.3f ns" $port $check $modelled $flat $difference $tolerance]
    }
    set signed [lindex [dict get $signed_off $port] $index]
    lappend rows [format "%-18s %-5s %-10s %6.2f %6.3f %8.3f %8.3f %8.3f %8.3f  %s" $port $check [join $clocks ,] [tcl::mathfunc::min {*}$periods] $tolerance $flat $modelled $difference $signed $verdict]
    set key "$kind $check"
    if {![dict exists $worst $key] || $flat < [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $port $flat $modelled $signed]
    }
  }
}
if {$compared == 0} {
  fail "no port compared"
}

# REPORT
set handle [open $report_path w]
puts $handle "Timing model read-back, $label: [file tail $model] against the block's flat timing"
puts $handle ""
puts $handle "Slacks in ns. flat and model: without derates, clock uncertainty and driving cell,"
puts $handle "as the model is written; signed: the flat slack with the SDC's derates and uncertainty."
puts $handle ""
puts $handle "Worst slacks:"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] port flat modelled signed
  puts $handle [format "  %-26s %-18s flat %7.3f  model %7.3f  difference %6.3f  signed %7.3f" $key $port $flat $modelled [expr {$modelled - $flat}] $signed]
}
puts $handle ""
puts $handle [format "%-18s %-5s %-10s %6s %6s %8s %8s %8s %8s" port check clock period tol flat model diff signed]
foreach row $rows {
  puts $handle $row
}
puts $handle ""
foreach message $failures {
  puts $handle "FAIL: $message"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $handle "MODEL CHECK $label: $verdict ($compared slacks compared, [llength $failures] failures)"
close $handle
set handle [open $report_path r]
puts [read $handle]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
