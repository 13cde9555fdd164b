set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width 0.48

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
# The row nearest to y among those that hold x: a point in a macro or a
# channel moves to the closest row beside it.
proc row_at {x y} {
  global block dbu
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} {
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 50 "no row at x = $x um"
  }
  return $best
}
proc fix_cell {inst x y} {
  global dbu core site_width
  set row [row_at $x $y]
  set x0 [um [$core xMin]]
  set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  return [expr {$x + [um [[$inst getMaster] getWidth]]}]
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 51 "no instance $name"
  }
  return $inst
}

# CLOCK ROOT
# The floorplan fixed the three dividing gates at the band centre. The scan
# clock mux moves to the west edge beside clk_smp and scan_clk, so that
# clk_root is the trunk from the west pins along the band's centre line to
# the gates, and the phase counter stands in the row below the gates.
set gates {}
foreach name {u_gate_cfg u_gate_core u_gate_smp} {
  lappend gates [find_inst u_clocks/$name/u_cell]
}
set root_y [um [lindex [[lindex $gates 0] getLocation] 1]]
set root_x [um [lindex [[lindex $gates 0] getLocation] 0]]
set mux [find_inst u_clocks/u_mux/u_cell]
set clk_pin [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set clk_pin_y [um [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]]
fix_cell $mux [expr {[um [$core xMin]] + 4.8}] $clk_pin_y
set counter {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/phase} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend counter $inst
  }
}
if {[llength $counter] != 2} {
  utl::error FLW 52 "expected 2 phase counter registers, found [llength $counter]"
}
set x $root_x
foreach inst [lsort $counter] {
  set x [fix_cell $inst $x [expr {$root_y - 1.0}]]
}
utl::info FLW 53 [format "clock mux at (%.2f, %.2f), dividing gates from (%.2f, %.2f)" \
  [um [lindex [$mux getLocation] 0]] [um [lindex [$mux getLocation] 1]] $root_x $root_y]

# The port buffers that buffer_ports put after the forwarded-clock buffers go:
# each sg13g2_buf_4 of lwr_clk_buf drives its port itself.
foreach port {clk_core_o clk_cfg_o} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [$port_net getFirstDriverInst]
  if {[[$port_buffer getMaster] getName] eq "sg13g2_buf_4" && [string match u_clocks/* [$port_buffer getName]]} {
    continue
  }
  set inner_net [[$port_buffer findITerm A] getNet]
  set forward [$inner_net getFirstDriverInst]
  if {![string match u_clocks/u_fwd_* [$forward getName]] || [$inner_net getITermCount] != 2} {
    utl::error FLW 54 "$port is not driven by a forwarded-clock buffer through one port buffer"
  }
  set name [$port_buffer getName]
  odb::dbInst_destroy $port_buffer
  [$forward findITerm X] disconnect
  odb::dbNet_destroy $inner_net
  [$forward findITerm X] connect $port_net
  utl::info FLW 55 "removed $name between [$forward getName] and $port"
}

# TRUNK
# Buffers at even steps along the centre line carry clk_root from the mux to
# the gates; the tree builder leaves nets of one sink as they are.
set trunk_buffers 4
set mux_x [um [lindex [$mux getLocation] 0]]
set step [expr {($root_x - $mux_x) / ($trunk_buffers + 1)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set driven [$block findNet u_clocks/clk_root]
set loads {}
foreach iterm [$driven getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
for {set i $trunk_buffers} {$i >= 1} {incr i -1} {
  set net [odb::dbNet_create $block clock_trunk_$i]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $buffer_master clock_trunk_buffer_$i]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $driven
  set loads [list [$inst findITerm A]]
  fix_cell $inst [expr {$mux_x + $i * $step}] $root_y
}

# UNIT CLOCK GATES
# sg13g2_slgcp_1 is the kit's only gating cell and drives little: each unit
# gate stands at the centre of its registers, where the tree builder puts
# the root of its tree, rather than beside its enable logic.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match u_clocks/* [$inst getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
  }
  fix_cell $inst [expr {$x / $count}] [expr {$y / $count}]
}

# The forwarded-clock buffers leave the tree while it is built; each then
# joins the leaf of the port registers beside its pin.
foreach name {u_fwd_core u_fwd_cfg} {
  [[find_inst u_clocks/$name/u_cell] findITerm A] disconnect
}

# CLOCK TREE
# The tree builder sees clk_smp alone, which reaches every sink through the
# root gates, so that it balances the three trees against each other; the
# divided clocks of the flow's constraints would hide their sinks from it
# (CTS-0179). Fanout is 8 at most on every clock net, as the Liberty limits
# it; clusters of 7 leave room on a leaf for a forwarded-clock buffer.
create_clock -name clk_smp -period 5.0 [get_ports clk_smp]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

# FORWARDED CLOCKS
# clk_core_o leaves from the leaf that clocks the seq_chip_o register,
# clk_cfg_o from the leaf of east port registers nearest its pin.
proc register_behind {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc leaf_nets {ports} {
  global block
  set leaves {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set register [register_behind [$bterm getNet]]
    if {$register ne "NULL"} {
      set leaf [[$register findITerm CLK] getNet]
      if {[lsearch -exact $leaves $leaf] < 0} {
        lappend leaves $leaf
      }
    }
  }
  return $leaves
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach {port name patterns} {clk_core_o u_fwd_core {seq_chip_o} clk_cfg_o u_fwd_cfg {reg_*_o reg_rdata_o* rpt_*_o rpt_data_o*}} {
  set forward [find_inst u_clocks/$name/u_cell]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set best "NULL"
  foreach leaf [leaf_nets $patterns] {
    if {[sink_count $leaf] >= 8} {
      continue
    }
    set driver [[$leaf getFirstDriverInst] getBBox]
    set distance [expr {abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 56 "no leaf with room for the $port buffer among the port registers"
  }
  [$forward findITerm A] connect $best
  utl::info FLW 57 [format "$port taken from leaf [$best getName], driver %.0f um from the pin" [um $best_distance]]
}

# TIMING CONSTRAINTS
# The flow's constraints again, now with the tree: the port budgets count
# from the registers' mean arrival, and the scan clock passes the root gates.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_latency.tcl
set latency_file [open $::env(REPORTS_DIR)/cts_latency.txt w]
report_branches $latency_file
close $latency_file
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup, then hold with a margin, at both corners. With two corners in one
# session a forwarded clock takes the slow latency at the fast corner too,
# which shows its ports 2.3 ns of hold that one corner at a time does not
# have; their hold is left to the reports, one corner a session.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
set_false_path -hold -from [get_clocks {clk_core_o clk_cfg_o}]
set_false_path -hold -to [get_clocks {clk_core_o clk_cfg_o}]
repair_timing -hold -hold_margin 0.1 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 58 "$violations placement violations"
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_summary.tcl
set summary [open $::env(REPORTS_DIR)/cts_timing.txt w]
timing_summary "After the tree and repair, placement parasitics; forwarded-clock ports without hold" $summary
close $summary

write_db $::env(RESULTS_DIR)/4_cts.odb
