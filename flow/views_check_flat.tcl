# READ-BACK: FLAT TIMING
# The block's own timing at one corner and mode, as the model assumes it:
# the ECO database, the views' SPEF, the mode's SDC without its driving cell.
# Writes each data port's worst setup and hold slack, the clock arrival at
# each reference pin of the flat SDC, and the wrapper netlist for the model.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/views_sdc.tcl
file mkdir $work
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc_ideal_inputs $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PORT SLACKS
# First as sign-off times the block (derates and clock uncertainty of the
# SDC), then without them: write_timing_model leaves both out, so the model
# is compared with the second.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend signal_ports [$bterm getName]
  }
}
set signed_off {}
foreach name $signal_ports {
  set port [get_ports $name]
  dict set signed_off $name [list [get_property $port slack_max] [get_property $port slack_min]]
}
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set table [open $work/flat.txt w]
foreach name $signal_ports {
  set port [get_ports $name]
  puts $table [format "port %s %s %s %s %s %s" $name [string tolower [[$block findBTerm $name] getIoType]] \
    [get_property $port slack_max] [get_property $port slack_min] {*}[dict get $signed_off $name]]
}

# REFERENCE PINS
# A budget given with -reference_pin counts from the clock's arrival there:
# late for input -max and output -min, early for the others.
set handle [open $::env(CHECK_FLAT_SDC) r]
set references {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
    dict set references $name 1
  }
}
close $handle
foreach name [dict keys $references] {
  set pin [get_pins $name]
  puts $table [format "reference %s %s %s" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $table

# WRAPPER
# The model as the one instance of a top with the block's ports.
set buses {}
foreach name $signal_ports {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set indices [dict get $buses $base]
  set bterm [$block findBTerm [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
  set direction [string tolower [$bterm getIoType]]
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  lappend declarations "  $direction $range$base"
  lappend connections "    .$base\($base\)"
}
set handle [open $work/wrapper.v w]
puts $handle "module hinterland_lwr_wrapper ("
puts $handle [join $declarations ",\n"]
puts $handle ");"
puts $handle "  hinterland_lwr block ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle
puts "flat timing of $corner $mode: [llength $signal_ports] ports, [dict size $references] reference pins"
