set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/parasitics.tcl
set_estimate_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

source $::env(FLOW_DIR)/fixed_cells.tcl
hold_fixed_cells

# BUFFER CHAINS
# The nets from NET up through the buffers that drive it, NET first, and the
# driver of the last net, which is not a buffer (or NULL): {nets driver}.
# Every net in the list but the last has a buffer as its driver.
proc buffer_chain {net} {
  set nets [list $net]
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $nets $driver]
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
}
# Database objects in name order. A handle such as _c8a0039e11560000_p_odb__dbInst
# spells the object's address, which moves with the length of the
# environment and the paths read before it: a list sorted on handles comes
# out in a different order on another machine or in another folder.
proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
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
foreach inst [by_name $counter] {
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
set trunk_buffers 3
set mux_x [um [lindex [$mux getLocation] 0]]
set step [expr {($root_x - $mux_x) / ($trunk_buffers)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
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
  fix_cell $inst [expr {$mux_x + 5.0 + ($i - 1) * $step}] $root_y
}

# UNIT AND BANK CLOCK GATES
# The floorplan fixed every gate outside u_clocks in the gate block north of the dividing gates,
# each with room east of it for its driver; their enables come from registers of their domains.
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match u_clocks/* [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 68 "clock gate [$inst getName] is not in the gate block"
    }
    lappend unit_gates $inst
  }
}
set unit_gates [by_name $unit_gates]

# GATE DRIVERS
# sg13g2_slgcp_1 is the kit's only gating cell and drives little: each gate,
# dividing or unit, drives one sg13g2_buf_16 beside it, which drives the
# gate's tree.
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set gate_drivers 0
foreach inst [concat $gates $unit_gates] {
  set gclk [$inst findITerm GCLK]
  set tree_net [$gclk getNet]
  incr gate_drivers
  set stub [odb::dbNet_create $block clock_gate_stub_$gate_drivers]
  $stub setSigType CLOCK
  $gclk disconnect
  $gclk connect $stub
  set driver [odb::dbInst_create $block $driver_master clock_gate_driver_$gate_drivers]
  [$driver findITerm A] connect $stub
  [$driver findITerm X] connect $tree_net
  set box [$inst getBBox]
  fix_cell $driver [um [$box xMax]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The placement blockages that kept the drivers' places empty go.
set driver_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst $unit_gates {
    set gate_box [$inst getBBox]
    if {[$box xMin] == [$gate_box xMax] && [$box yMin] == [$gate_box yMin]} {
      odb::dbBlockage_destroy $blockage
      incr driver_blockages
      break
    }
  }
}
if {$driver_blockages != [llength $unit_gates]} {
  utl::error FLW 69 "[llength $unit_gates] gates outside u_clocks, but $driver_blockages driver blockages"
}
utl::info FLW 61 "[llength $unit_gates] unit gates at the band centre, $gate_drivers gate drivers"

# SRAM CLOCK PINS
# The SRAM clock pins (A_CLK, B_CLK; the wrappers tie the BIST clocks low)
# leave the tree while it is built, which then holds registers and gates
# alone; each pin joins it afterwards ahead of its wrapper's registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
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
# Each leaf cluster is driven by an sg13g2_buf_4, which drives its 7 clock
# pins with room to spare: with sg13g2_buf_16 there too, as the builder chose
# from the list alone, the 831 buf_16 of release 1.1's clock network drew
# 13.3 of its 13.7 mW in the sustained window (doc/release_1_2.rst, Power by
# cause). With buf_4 at the leaves only, a trial's tree stage kept the slow
# insertion (clk_core 2.617 ns against 2.624) and skew (0.441 ns against
# 0.449); with buf_4 and buf_8 alone in the list, insertion rose to 2.733 ns.
create_clock -name clk_smp -period 5.0 [get_ports clk_smp]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -repair_clock_nets -apply_ndr none

# FANOUT
# The builder can leave a tree's root driving more than 8 clusters (32 on
# the report's clk_core tree). Such a net's loads are split, along the
# longer side of their spread, into groups of at most 8, each behind a
# sg13g2_buf_16 at its group's centre.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    incr split_buffers
    set buffer [odb::dbInst_create $block $split_master clock_split_buffer_$split_buffers]
    set group_net [odb::dbNet_create $block clock_split_$split_buffers]
    $group_net setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
      [lindex $load 2] disconnect
      [lindex $load 2] connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
  }
  utl::info FLW 67 "[$net getName]: [llength $loads] loads split into $groups groups"
}

# FORWARDED CLOCKS
source $::env(FLOW_DIR)/clock_latency.tcl
# clk_core_o leaves from the leaf that clocks the seq_chip_o register,
# clk_cfg_o from the leaf of east port registers nearest its pin.
proc register_behind {net} {
  set driver [lindex [buffer_chain $net] 1]
  if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
    return $driver
  }
  return "NULL"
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
    # Only registers on the free trees: a port register behind a bank gate
    # (the report's output beat on clk_cfg) has a leaf that stops with its
    # gate, and a forwarded clock taken there would stop with it.
    if {$register ne "NULL" && [string match u_clocks/* [branch_of [$register findITerm CLK]]]} {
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

# CLK_SMP BRANCH
# The tree builder delays the short clk_smp branch to the latest divided
# sink, but the capture and counter registers have the tighter limit (2.7 ns
# against 3.0). Delay buffers come off the branch ahead of the clk_smp gate,
# the nearest first, until the clk_smp registers' mean arrival at the slow
# corner, on placement estimates, is no later than that of the clk_core
# registers. Routed, the clk_smp branch comes out earlier than estimated
# against the divided trees: with 0.3 ns before the clk_core mean here, the
# routed clk_smp registers came 0.6 ns before it and the capture pairs'
# arrival difference reached 0.52 ns of the 0.6 ns limit.
proc clock_rise {pin_name {clock clk_core}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock slow]} {
    utl::error FLW 59 "no $clock arrival at the slow corner on $pin_name"
  }
  return [dict get $arrivals $clock slow]
}
proc mean_latency {clock} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {![dict exists $means slow]} {
    utl::error FLW 64 "no latency of $clock at the slow corner"
  }
  return [dict get $means slow]
}
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
set smp_gate [find_inst u_clocks/u_gate_smp/u_cell]
set removed 0
set offset [expr {[mean_latency clk_smp] - [mean_latency clk_core]}]
set start_offset $offset
while {$offset > 0.0 && $removed < 12} {
  set delay_buffer "NULL"
  foreach net [lrange [lindex [buffer_chain [[$smp_gate findITerm CLK] getNet]] 0] 0 end-1] {
    set driver [$net getFirstDriverInst]
    if {[string match delaybuf_* [$driver getName]]} {
      set delay_buffer $driver
      break
    }
  }
  if {$delay_buffer eq "NULL"} {
    break
  }
  bypass_buffer $delay_buffer
  incr removed
  set previous $offset
  set offset [expr {[mean_latency clk_smp] - [mean_latency clk_core]}]
  if {$offset >= $previous} {
    utl::error FLW 65 "removing a delay buffer ahead of the clk_smp gate did not advance clk_smp"
  }
}
utl::info FLW 66 [format "%d delay buffers off the clk_smp branch: clk_smp registers %+.3f ns from the clk_core mean, %+.3f before" \
  $removed [expr {$offset * 1e9}] [expr {$start_offset * 1e9}]]
estimate_parasitics -placement

# GATED TREES
# The tree builder builds the tree below each gate on its own and does not
# balance the trees against each other (-balance_levels changed nothing): in
# the first trial with the 45 bank gates, the registers of the small bank
# trees came out from 1.82 ns at slow, against 2.37 ns for the free clk_core
# registers and 2.47 ns for the deconvolver's tree, and clk_core's skew was
# 0.75 ns. The unit and bank gates hang near the root of their domain's free
# tree, so each gate's tree can be delayed alone: every one whose registers'
# mean arrival at the slow corner lies more than 0.08 ns before the target,
# the mean of the largest gated tree, gets delay cells between the gate and
# its driver, the largest that fit the difference, in two rounds, the second
# on the arrivals that the first gave. Before that, the clk_cfg domain as a
# whole gets delay cells between its dividing gate and that gate's driver if
# its free registers' mean lies more than 0.08 ns before the same target, also
# in two rounds, the first 0.1 ns short: a cell's delay on its real load came
# out longer than the table's, and one round overshot by 0.3 ns.
set delay_cells {sg13g2_dlygate4sd3_1 0.55e-9 sg13g2_dlygate4sd2_1 0.33e-9 sg13g2_dlygate4sd1_1 0.26e-9 sg13g2_buf_2 0.12e-9 sg13g2_buf_1 0.08e-9}
proc clock_of_gate {gate} {
  if {[$gate getName] eq "u_clocks/u_gate_cfg/u_cell"} {
    return clk_cfg
  }
  switch -glob [branch_of [$gate findITerm CLK]] {
    u_clocks/u_gate_core/* { return clk_core }
    u_clocks/u_gate_cfg/* { return clk_cfg }
  }
  utl::error FLW 140 "[$gate getName] is not below the clk_core or clk_cfg dividing gate"
}
proc tree_means {gates} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend arrivals [branch_of $iterm] [$inst getName]/CLK
  }
  set means {}
  foreach gate $gates {
    set name [$gate getName]
    if {![dict exists $arrivals $name]} {
      utl::error FLW 141 "no registers below $name"
    }
    set clock [clock_of_gate $gate]
    set total 0.0
    foreach pin [dict get $arrivals $name] {
      set total [expr {$total + [clock_rise $pin $clock]}]
    }
    set count [llength [dict get $arrivals $name]]
    dict set means $name [list [expr {$total / $count}] $count]
  }
  return $means
}
# Delay cells that add up to no more than NEED seconds, the largest first,
# inserted ahead of the input pin LOAD on its net and placed at (X, Y) in
# database units; returns their masters.
proc insert_delay {load need x y} {
  global block delay_cells delay_count
  set stub [$load getNet]
  set added 0.0
  set names {}
  foreach {master delay} $delay_cells {
    while {$need - $added >= $delay} {
      incr delay_count
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$delay_count]
      set net [odb::dbNet_create $block clock_delay_net_$delay_count]
      $net setSigType CLOCK
      $load disconnect
      [$cell findITerm A] connect $stub
      [$cell findITerm X] connect $net
      $load connect $net
      set stub $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set added [expr {$added + $delay}]
      lappend names $master
    }
  }
  return $names
}
# The same between GATE's output and the driver that its stub feeds, placed
# at the driver.
proc add_delay {gate need} {
  set load "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set box [[$load getInst] getBBox]
  return [insert_delay $load $need [$box xMin] [$box yMin]]
}
proc largest_tree {means} {
  set largest 0
  dict for {name value} $means {
    lassign $value mean count
    if {$count > $largest} {
      set largest $count
      set found [list $mean $name $count]
    }
  }
  return $found
}
# The trees are set short of the largest tree's mean: the gated trees by
# 0.1 ns and the clk_cfg domain by 0.25 ns. With both at the mean, the routed
# database of commit b220b32 had its latest clk_core register at 3.009 ns
# and its latest clk_cfg register at 3.164 ns at slow, over the plan's 3.0 ns,
# with clk_core's skew at 0.411 ns and the largest cross-domain arrival
# difference at 0.449 ns; the deconvolver's own registers were not the latest.
set gated_below 0.1e-9
set cfg_below 0.25e-9
set delay_count 0
set cfg_gate [find_inst u_clocks/u_gate_cfg/u_cell]
set means [tree_means [concat $unit_gates [list $cfg_gate]]]
lassign [largest_tree [dict remove $means [$cfg_gate getName]]] target reference largest
set cfg_offset [expr {$target - [lindex [dict get $means [$cfg_gate getName]] 0]}]
set cfg_cells 0
foreach round {1 2} {
  set need [expr {$target - $cfg_below - [lindex [dict get [tree_means [list $cfg_gate]] [$cfg_gate getName]] 0] - ($round == 1 ? 0.1e-9 : 0.0)}]
  if {$need >= 0.08e-9} {
    incr cfg_cells [llength [add_delay $cfg_gate $need]]
    detailed_placement
    estimate_parasitics -placement
  }
}
utl::info FLW 144 [format "clk_cfg free registers %+.3f ns from the target %.3f ns at slow (%s, %d registers): %d delay cells ahead of the clk_cfg trees" \
  [expr {-$cfg_offset * 1e9}] [expr {$target * 1e9}] $reference $largest $cfg_cells]
foreach round {1 2} {
  set means [tree_means $unit_gates]
  lassign [largest_tree $means] target reference largest
  set round_cells 0
  foreach gate $unit_gates {
    lassign [dict get $means [$gate getName]] mean count
    set need [expr {$target - $gated_below - $mean - ($round == 1 ? 0.05e-9 : 0.0)}]
    if {$need >= 0.08e-9} {
      incr round_cells [llength [add_delay $gate $need]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 142 [format "gated trees, round %d: target %.3f ns at slow (%s, %d registers), %d delay cells" \
    $round [expr {$target * 1e9}] $reference $largest $round_cells]
}
# The clk_smp branch, set above to the clk_core mean of the unbalanced trees,
# follows the clk_core mean that the balance gave.
set smp_gate [find_inst u_clocks/u_gate_smp/u_cell]
set smp_offset [expr {[mean_latency clk_core] - [mean_latency clk_smp]}]
set smp_cells 0
foreach round {1 2} {
  set need [expr {[mean_latency clk_core] - [mean_latency clk_smp] - ($round == 1 ? 0.1e-9 : 0.03e-9)}]
  if {$need >= 0.08e-9} {
    incr smp_cells [llength [add_delay $smp_gate $need]]
    detailed_placement
    estimate_parasitics -placement
  }
}
utl::info FLW 146 [format "clk_smp registers %+.3f ns from the clk_core mean after the balance: %d delay cells ahead of the clk_smp tree" \
  [expr {-$smp_offset * 1e9}] $smp_cells]
set spread {}
dict for {name value} [tree_means $unit_gates] {
  lappend spread [expr {[lindex $value 0] * 1e9}]
}
utl::info FLW 143 [format "gated trees: %d delay cells in all, tree means at slow from %.3f to %.3f ns" \
  $delay_count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# SRAM CLOCK ADVANCE
# Each SRAM clock pin is driven by a buffer of its own (sg13g2_buf_4) beside
# the macro, fed from the nearest net of the free clk_core tree, with room
# under the fanout limit, whose driver's arrival is at least 0.1 ns earlier
# than the buffer's delay before the target: 0.2 ns before the mean arrival
# of the wrapper's registers at the slow corner (the middle of the plan's 0.1
# to 0.3 ns). Delay cells ahead of the buffer then fill what is left, in two
# rounds. A pin straight on a tree net came out up to 0.13 ns further ahead
# once routed than placement estimates gave, since those put the leaves
# early; through its buffer it came out within 0.06 ns of the estimate. The
# first connection changes the loads of one tree net and the pin's own net:
# those two nets alone are estimated again.
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
# The nets of the free clk_core tree below its root: the macros take an access
# in the cycle after the request that opened their wrapper's input gate, when
# that gate may be closed, so their clock pins stay off the gated trees.
set free_core_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match clock_gate_driver_* [$driver getName]]} {
    continue
  }
  set sinks [$net getITerms]
  if {[string match u_clocks/u_gate_core/* [branch_of [$driver findITerm A]]]} {
    set gated 0
    foreach iterm $sinks {
      if {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend free_core_nets $net
    }
  }
}
set sram_advance 0.2e-9
set sram_buffer_delay 0.1e-9
set sram_buffers 0
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach iterm $sram_clock_pins {
  set macro [$iterm getInst]
  set wrapper [file dirname [$macro getName]]
  set times {}
  foreach inst [$block getInsts] {
    if {[string match $wrapper/* [$inst getName]] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend times [clock_rise [$inst getName]/CLK]
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 62 "no registers in $wrapper"
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_advance}]
  set pin_box [$iterm getBBox]
  set nearby {}
  foreach net $free_core_nets {
    set driver_box [[$net getFirstDriverInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {[sink_count $net] < 8} {
      lappend nearby [list $distance $net]
    }
  }
  if {[llength $nearby] == 0} {
    utl::error FLW 63 "no free clk_core tree net with room for [$iterm getName]"
  }
  # Nets that are early by at least 0.1 ns, nearest first: delay cells then
  # fill the difference, which a net's estimate alone never met within the
  # plan's 0.1 ns once its wire to the macro was counted.
  set candidates {}
  foreach item $nearby {
    lassign $item distance net
    set arrival [clock_rise [[$net getFirstDriverInst] getName]/X]
    if {$target - $arrival - $sram_buffer_delay >= 0.1e-9} {
      lappend candidates [list $distance $net]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 145 "no free clk_core tree net early enough for [$iterm getName]"
  }
  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffers]
  set pin_net [odb::dbNet_create $block sram_clock_$sram_buffers]
  $pin_net setSigType CLOCK
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  # The nearest of them feeds the buffer; delay cells ahead of the buffer fill
  # what is left, in two rounds.
  set best [lindex [lindex [lsort -integer -index 0 $candidates] 0] 1]
  [$buffer findITerm A] connect $best
  estimate_nets [list $best $pin_net]
  set padding 0
  foreach round {1 2} {
    set left [expr {$target - [clock_rise [$iterm getName]]}]
    if {$left >= 0.08e-9} {
      incr padding [llength [insert_delay [$buffer findITerm A] $left \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      estimate_parasitics -placement
    }
  }
  set best_error [expr {abs([clock_rise [$iterm getName]] - $target)}]
  utl::info FLW 60 [format "%s through sram_clock_buffer_%d from %s with %d delay cells, %.3f ns from its registers' mean less 0.2 ns" \
    [$iterm getName] $sram_buffers [$best getName] $padding [expr {$best_error * 1e9}]]
}
estimate_parasitics -placement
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
