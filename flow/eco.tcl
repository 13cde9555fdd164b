set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/clock_latency.tcl
source $::env(FLOW_DIR)/netlist_edit.tcl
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
# the lower bound; three steps at most. Steps are taken in the first pass only;
# the second pass reports each pin's advance on the first pass's route. A
# step changes the net that feeds the pin's buffer, which can be a root clock
# net (clknet_0_clk_core_regs), and a changed net is estimated by placement
# until the next route: in the second pass of a release 1.2.2 build, a step
# on u_mem_acc0's A_CLK left that root net estimated for the remaining
# rounds, which read u_mem_acc1's B_CLK 0.143 ns earlier at fast than the
# final route gave, and functional hold at fast ended at 0.008 ns on
# u_mem_acc1/u_macro/B_DIN[20] against the round's margin of 0.108 ns.
set sram_clock_steps 0
if {$mode eq "func" && $corner eq "slow"} {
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
      set mean [wrapper_register_mean $inst]
      set low 0.12e-9
      set high [expr {min(0.25e-9, $mean - $latest + 0.57e-9)}]
      set before [expr {$mean - [clock_rise $name]}]
      set steps {}
      set max_steps [expr {$::env(ECO_PASS) == 1 ? 3 : 0}]
      for {set step 0} {$step < $max_steps} {incr step} {
        set advance [expr {$mean - [clock_rise $name]}]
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
          if {$mean - [clock_rise $name] < $low} {
            sram_clock_bypass $buffer $cell
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            break
          }
          lappend steps "+sg13g2_buf_1"
        } else {
          break
        }
      }
      set after [expr {$mean - [clock_rise $name]}]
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
set margin [dict get $hold_margins ${mode}_$corner]

# CHAIN ENDS
# The first stitch of each scan chain, from its scan_in port buffer to the
# first flop's SCD pin, and the last, from the last flop to its scan_out port
# buffer, are port paths, timed in functional mode against clk_smp's 5 ns
# period. The tree and global-route stages give them hold cells on placement
# estimates, and repair gives an sg13g2_dlygate4sd3_1 (0.61 ns at slow, 0.23
# ns at fast) where less would do: in the third release build of release 1.2
# the worst setup path at slow in functional mode was scan_in[4] to
# u_mem_acc0/wr_data_q[1] SCD through two of them, 0.439 ns, against 0.85 ns
# on the worst functional endpoint, and each scan_out stitch kept one that no
# mode and corner needed after the route (on its ECO database, scan_out[7]'s
# hold slack at fast less the cell's 0.24 ns left 0.32 ns functional and 0.14
# ns shift, against margins of 0.108 and 0.121 ns). The first
# round of the ECO (func/slow of the first pass, as the Makefile orders the
# rounds) takes every buffer and delay cell off these stitches; the port
# buffers stay. Each round, after the design repair, gives each chain end
# whose hold slack lies under the round's margin the smallest cell of
# chain_hold_cells that brings it there, measured on this round's timing (the
# largest where none does, then another), before the other endpoints' repair.
# A trial of the first pass's four rounds on that build's final database took
# 24 cells off, gave the first stitches an sg13g2_dlygate4sd3_1 with a
# buf_1 or dlygate4sd1 each (the slow hold margin binds them) and six scan_out
# stitches a buf_1 or dlygate4sd1 for shift mode at slow; after the pass, on
# calibrated estimates, the first stitches had 0.90 to 1.06 ns of setup slack
# at slow in functional mode and the last 1.32 to 1.44 ns, against 0.86 ns on
# the worst functional endpoint.
source $::env(FLOW_DIR)/scan_stitch.tcl
set chain_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The buffer or delay cell INST leaves the netlist, its input net estimated again.
proc bypass_stitch_cell {inst} {
  set input_net [bypass_buffer $inst]
  est::estimate_parasitic_net [sta::find_net [$input_net getName]]
}
# Chain K's ends: a list of two entries {ENDPOINT LOAD CELLS}, the first
# stitch's and the last's. ENDPOINT is the pin or port whose hold slack is
# judged, LOAD the input pin ahead of which cells go, CELLS the buffers and
# delay cells on the stitch.
proc chain_ends {k} {
  global block
  set net [lindex [chain_head $k] 0]
  set cells {}
  set endpoint ""
  while {$endpoint eq ""} {
    set loads {}
    foreach iterm [stitch_iterms $net] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 169 "the first stitch of chain $k has [llength $loads] loads on [$net getName]"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SCD"} {
      set endpoint [$load getName]
    } elseif {[stitch_cell [$load getInst]]} {
      lappend cells [$load getInst]
      set net [[[$load getInst] findITerm X] getNet]
    } else {
      utl::error FLW 170 "the first stitch of chain $k reaches [$load getName], no scan data pin"
    }
  }
  set head [list $endpoint $endpoint $cells]
  lassign [chain_tail $k] pin buffer
  if {$buffer eq ""} {
    utl::error FLW 171 "scan_out\[$k\] has no port buffer"
  }
  set net [$pin getNet]
  set cells {}
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![stitch_cell $driver] || [llength [stitch_iterms $net]] != 2} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $head [list "scan_out\[$k\]" [$pin getName] $cells]]
}
proc chain_end_slack {endpoint} {
  if {[string match scan_out* $endpoint]} {
    return [get_property [get_ports $endpoint] slack_min]
  }
  return [get_property [get_pins $endpoint] slack_min]
}
if {$::env(ECO_PASS) == 1 && $mode eq "func" && $corner eq "slow"} {
  set stripped 0
  for {set k 0} {$k < 8} {incr k} {
    foreach end [chain_ends $k] {
      foreach cell [lindex $end 2] {
        bypass_stitch_cell $cell
        incr stripped
      }
    }
  }
  utl::info FLW 172 "$stripped buffers and delay cells taken off the scan chains' first and last stitches"
}

# PARASITICS AGAIN
# Where the steps above changed nets (SRAM pin buffers, the SRAM clock
# advance, the chain ends' cells), the parasitics are set up again as at the
# start of the round, from this round's extraction, and every net whose pins
# changed is estimated by placement after it. Without this, repair_design
# stopped with EST-0104 (inconsistent parasitics state) in the second pass
# of a build where the clock advance took off the cell that the first pass
# had added, with no SRAM pin buffer ahead of it. The extraction is read
# back, not run again: in one session a second extraction came out without
# adjust_rc's corner factor (0.0595 pF against 0.0666 pF on the first net
# at slow). Read back, it holds the changed nets as they were (STA-1650 and
# STA-1651 warnings), so those are estimated after it.
set changed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && !([info exists pins([$net getName])] && $pins([$net getName]) eq [net_pins $net])} {
    lappend changed_nets [$net getName]
  }
}
if {[llength $changed_nets] > 0} {
  estimate_parasitics -placement
  read_spef -corner $corner $::env(REPORTS_DIR)/eco_$round.spef
  foreach name $changed_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  utl::info FLW 157 "parasitics read back from this round's extraction, [llength $changed_nets] changed nets estimated"
}
repair_design -slew_margin 30 -cap_margin 30 -verbose
set chain_hold 0
for {set k 0} {$k < 8} {incr k} {
  foreach end [chain_ends $k] {
    lassign $end endpoint load
    set before [chain_end_slack $endpoint]
    set added {}
    for {set step 0} {$step < 6 && [chain_end_slack $endpoint] < $margin} {incr step} {
      set location [lmap value [pin_centre [[$block findITerm $load] getBBox]] {expr {$value / [$block getDefUnits]}}]
      incr chain_hold
      set name chain_hold_${round}_$chain_hold
      # insert_buffer names the cell in the load's module and numbers it:
      # the cell is found as the load's new driver. It takes the next larger
      # master while the slack stays under the margin; cells are swapped,
      # never taken out again, which leaves the timing graph's levels whole.
      insert_buffer -buffer_cell [lindex $chain_hold_cells 0] -load_pins [list $load] -location $location \
        -buffer_name $name -net_name ${name}_net
      set cell [[[$block findITerm $load] getNet] getFirstDriverInst]
      est::estimate_parasitic_net [sta::find_net [[[$cell findITerm X] getNet] getName]]
      est::estimate_parasitic_net [sta::find_net [[[$cell findITerm A] getNet] getName]]
      foreach master [lrange $chain_hold_cells 1 end] {
        if {[chain_end_slack $endpoint] >= $margin} {
          break
        }
        replace_cell [$cell getName] $master
      }
      lappend added [[$cell getMaster] getName]
    }
    if {[llength $added] > 0} {
      utl::info FLW 173 [format "%s: hold slack %.3f ns, %s, then %.3f ns (margin %.3f ns)" \
        $endpoint $before [join $added " "] [chain_end_slack $endpoint] $margin]
    }
  }
}
repair_timing -hold -hold_margin $margin -skip_buffer_removal -verbose
timing_summary "After the ECO round, calibrated placement estimates on changed nets" $summary
close $summary
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_${round}_after.rpt

# MACRO DIODES
# Buffers at SRAM pins and cells that the repairs put ahead of SRAM inputs or
# behind SRAM outputs change the nets beside the SRAMs: the diodes follow
# (flow/macro_diodes.tcl) and are legalised with the other new cells.
source $::env(FLOW_DIR)/macro_diodes.tcl
macro_diodes $block $round

# LEGALISATION
# Only new and resized cells move: the others are locked around the placer.
proc resized_or_new {inst} {
  global cells
  set name [$inst getName]
  return [expr {!([info exists cells($name)] && [lindex $cells($name) 0] eq [[$inst getMaster] getName])}]
}
set violations [legalise_cells $block resized_or_new]
if {$violations > 0} {
  utl::error FLW 80 "$violations placement violations after the ECO round"
}
check_macro_diodes $block $round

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
