set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(ECO_INPUT)
set_dont_use $dont_use_cells
set_estimate_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set mode $::env(MODE)
set corner $::env(CORNER)
set round ${mode}_${corner}_pass$::env(ECO_PASS)
remove_fillers

# PARASITICS
# Routed nets extracted as sign-off extracts them; nets without wires (those
# that an earlier round changed) and the nets that the repairs change are
# estimated by placement, calibrated to the extraction.
extract_with_calibrated_estimates $corner $::env(REPORTS_DIR)/eco_$round.spef

# CONSTRAINTS
# One sign-off mode and one corner a session, so that the divided and
# forwarded clocks take this corner's latency alone.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/timing_summary.tcl
set summary [open $::env(REPORTS_DIR)/eco_$round.txt w]
timing_summary "Before the ECO round, mode $mode, corner $corner, extracted parasitics" $summary
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_${round}_before.rpt

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# SRAM PINS
# An SRAM output pin drives 64 fF at most. Each whose net carries more than
# 48 fF gets a buffer at the pin, which then sees the buffer alone. An input pin
# at the end of a long wire from a small driver, such as a scan flop, sees a
# slower edge than the driver: one over 80% of the macro's limit, 0.5952 ns
# slow, 0.476 typical and 0.38 fast, gets a buffer at the pin as well.
set sram_slew_limit [dict get {slow 0.5952 typ 0.476 fast 0.38} $corner]
set sram_outputs 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [$net getITermCount] < 2 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
    if {[$iterm isOutputSignal] && [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] > 48e-15} {
      incr sram_outputs
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name sram_output_buffer_${round}_$sram_outputs -net_name sram_output_${round}_$sram_outputs
    } elseif {[$iterm isInputSignal] && [get_property $pin slew_max] > 0.8 * $sram_slew_limit} {
      incr sram_inputs
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$iterm getName]] -location [list $x $y] \
        -buffer_name sram_input_buffer_${round}_$sram_inputs -net_name sram_input_${round}_$sram_inputs
    }
  }
}
utl::info FLW 82 "buffers at $sram_outputs SRAM outputs and $sram_inputs SRAM inputs"

# REPAIR
# The margins cover what the route after the rounds moves. On one database
# the flow's extraction and sign-off's agree; what differs is a changed net's
# estimate against its new route, and the new route of every other net.
# Timed with the calibrated estimates, the last round's database of the build
# before the calibration overstated the routed hold slack of its 20 worst
# endpoints at the fast corner by up to 0.038 ns, and the route moved
# unchanged paths by up to 0.012 ns (runs/correlation.rst): a hold margin of
# 0.08 ns covers the two with 0.03 ns to spare. Slew and capacitance
# keep 30%, under which a flop output read 315 fF against 300 at sign-off
# with 20%.
# Each mode and corner is repaired to release 1.1's hold slack there plus
# 0.04 ns, and to 0.08 ns at least: the release 1.2 targets of the design
# note are 1.1's figures (func 0.161 ns at slow and 0.068 ns at fast, shift
# 0.305 and 0.081 ns). The first build of release 1.2 ended at 0.251 and
# 0.074 ns in shift mode, on scan stitches and data pins between registers
# of different bank gates' trees, and a trial of this stage with 0.08 ns in
# functional mode ended at 0.060 ns at fast on an SRAM data input
# (u_mem_acc0/u_macro/B_DIN[25]), 0.024 ns under its estimate after the
# round. Typical lies between slow and fast and is not repaired.
set hold_margins {func_slow 0.201 func_fast 0.108 shift_slow 0.345 shift_fast 0.121}
repair_design -slew_margin 30 -cap_margin 30 -verbose
repair_timing -hold -hold_margin [dict get $hold_margins ${mode}_$corner] -skip_buffer_removal -verbose
timing_summary "After the ECO round, calibrated placement estimates on changed nets" $summary
close $summary
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_${round}_after.rpt

# LEGALISATION
# Only new and resized cells move: the others are locked around the placer.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cells($name)]
      && [lindex $cells($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 80 "$violations placement violations after the ECO round"
}

# CHANGED NETS
# Nets on new, resized or moved cells and nets whose pins changed lose their
# old wires, so that later rounds estimate them by placement; the incremental
# global route gives them new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cells($name)] && $cells($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && !([info exists pins([$net getName])] && $pins([$net getName]) eq [net_pins $net])} {
    dict set changed [$net getName] $net
  }
}
set unrouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 81 "[dict size $changed] nets changed, $unrouted of them lost their wires"
global_route -end_incremental

write_db $::env(ECO_OUTPUT)
