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

# SRAM CLOCK ADVANCE
# In the functional rounds at slow, on this round's extraction: each SRAM clock
# pin, behind its own buffer (sram_clock_buffer_*, flow/cts.tcl), is brought to
# 0.12 to 0.25 ns ahead of the mean arrival of its wrapper's registers, and to
# no more than 0.57 ns before the latest clk_core register, since clk_core's
# skew counts the pins (plan: 0.1 to 0.3 ns, skew 0.6 ns). The tree stage sets
# the pins on placement estimates, and in its trials the routed advance
# differed from them by -0.01 to +0.13 ns per pin, more than the plan's range
# allows for. A pin too late loses the delay cell nearest its buffer; a pin too
# early gains an sg13g2_buf_1 ahead of its buffer, unless that brings it under
# the lower bound; three steps at most.
set sram_clock_steps 0
if {$mode eq "func" && $corner eq "slow"} {
  proc core_rise {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals clk_core slow]} {
      utl::error FLW 152 "no clk_core arrival at the slow corner on $pin_name"
    }
    return [dict get $arrivals clk_core slow]
  }
  sta::worst_slack_cmd max
  set latest 0.0
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    utl::error FLW 153 "no clk_core register latencies"
  }
  dict for {register_pin register_times} [dict get $latencies clk_core] {
    set latest [expr {max($latest, [dict get $register_times slow])}]
  }
  set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
  # The buffer takes the input of the delay cell CELL, which drives it.
  proc sram_clock_bypass {buffer cell} {
    set input_net [[$cell findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input_net
    est::estimate_parasitic_net [sta::find_net [$input_net getName]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$iterm getName]
      set buffer [[$iterm getNet] getFirstDriverInst]
      if {$buffer eq "NULL" || ![string match sram_clock_buffer_* [$buffer getName]]} {
        utl::error FLW 154 "$name is not driven by an SRAM clock buffer of the tree stage"
      }
      set wrapper [file dirname [$inst getName]]
      set times {}
      foreach register [$block getInsts] {
        if {[string match $wrapper/* [$register getName]] && [[$register getMaster] isSequential] && ![[$register getMaster] isBlock]} {
          lappend times [core_rise [$register getName]/CLK]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low 0.12e-9
      set high [expr {min(0.25e-9, $mean - $latest + 0.57e-9)}]
      set before [expr {$mean - [core_rise $name]}]
      set steps {}
      for {set step 0} {$step < 3} {incr step} {
        set advance [expr {$mean - [core_rise $name]}]
        set feed [[$buffer findITerm A] getNet]
        if {$advance < $low} {
          set cell [$feed getFirstDriverInst]
          if {$cell eq "NULL" || ![regexp {^(clock_delay_|sram_clock_delay_)} [$cell getName]]} {
            utl::warn FLW 155 [format "%s %.3f ns ahead and no delay cell left ahead of its buffer" $name [expr {$advance * 1e9}]]
            break
          }
          sram_clock_bypass $buffer $cell
          lappend steps "-[[$cell getMaster] getName]"
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $feed
        } elseif {$advance > $high} {
          # One cell more; taken out again if it brings the pin under the
          # lower bound, where a step is wider than the window between them.
          incr sram_clock_steps
          set cell [odb::dbInst_create $block $delay_master sram_clock_delay_${round}_$sram_clock_steps]
          set net [odb::dbNet_create $block sram_clock_delay_net_${round}_$sram_clock_steps]
          $net setSigType CLOCK
          [$buffer findITerm A] disconnect
          [$cell findITerm A] connect $feed
          [$cell findITerm X] connect $net
          [$buffer findITerm A] connect $net
          set box [$buffer getBBox]
          $cell setLocation [$box xMin] [$box yMin]
          $cell setPlacementStatus PLACED
          est::estimate_parasitic_net [sta::find_net [$feed getName]]
          est::estimate_parasitic_net [sta::find_net [$net getName]]
          sta::worst_slack_cmd max
          if {$mean - [core_rise $name] < $low} {
            sram_clock_bypass $buffer $cell
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            break
          }
          lappend steps "+sg13g2_buf_1"
        } else {
          break
        }
        sta::worst_slack_cmd max
      }
      set after [expr {$mean - [core_rise $name]}]
      utl::info FLW 156 [format "%s %.3f ns ahead of its registers (bounds %.3f to %.3f), %s, then %.3f ns" \
        $name [expr {$before * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] \
        [expr {[llength $steps] ? [join $steps " "] : "unchanged"}] [expr {$after * 1e9}]]
    }
  }
}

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
