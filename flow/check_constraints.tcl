set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PLACED_DB)
set sdc [file tail $::env(CHECK_SDC)]

# NAMES
# A get_* that matches nothing only warns in the timer; here it fails.
with_output_to_variable sdc_messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {not found|no valid objects} $sdc_messages]

# COVERAGE
# Registers without a clock, loops and generated clocks without a master
# fail as they stand. An endpoint that check_setup calls unconstrained
# passes only if it is the source of a clock (a forwarded clock port) or a
# path exception bounds it, such as the set_max_delay on a reset input.
with_output_to_variable setup_messages {
  check_setup -verbose -no_clock -loops -generated_clocks
}
puts -nonewline $setup_messages
set problems [regexp -all -line {^Warning} $setup_messages]

with_output_to_variable endpoint_messages {
  check_setup -verbose -unconstrained_endpoints
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained 0
foreach line [split $endpoint_messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[lsearch -exact $clock_sources $name] >= 0} {
    puts "$name: clock source"
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    puts "$name: bounded by a path exception"
    continue
  }
  puts "$name: unconstrained"
  incr unconstrained
}

if {$unmatched > 0 || $problems > 0 || $unconstrained > 0} {
  utl::error FLW 40 "$sdc: $unmatched names match nothing, $problems setup problems, $unconstrained unconstrained endpoints"
}
puts "$sdc: every name matches and every endpoint is constrained"
