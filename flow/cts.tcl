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
source $::env(FLOW_DIR)/netlist_edit.tcl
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
# the gates; the tree builder leaves nets of one sink as they are. Two
# sg13g2_buf_16, each driving about 590 um of Metal4 and Metal5: with three,
# each took about 0.15 ns at slow on a third of that wire (release 1.2's first
# build). A trial with two, which also moved SRAM clock pins up the tree only
# when late (SRAM CLOCK ADVANCE), gave routed clk_core insertion 2.814 ns at
# slow against 2.957 ns in the second release build; the two changes were not
# run apart.
set trunk_buffers 2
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

# TRUNK END
# The tree builder puts a tree of its own on the trunk's last net, ahead of
# the three dividing gates, which stand side by side: two levels of
# sg13g2_buf_16 (0.25 ns of every domain's insertion at slow in the first
# build of release 1.2, whose clk_core registers reached 3.090 ns against
# the plan's 3.0 ns), chains of delay buffers ahead of the clk_smp and
# clk_cfg gates, by which it balances their short trees against clk_core's,
# and dummy loads; 18 cells in the trial of this step. They go, and the last
# trunk buffer drives the gates itself; the balance below (GATED TREES,
# CLK_SMP TREE) delays the clk_cfg and clk_smp trees by delay cells instead.
set trunk_end [$block findNet clock_trunk_$trunk_buffers]
set collapsed 0
set again 1
while {$again} {
  set again 0
  foreach iterm [$trunk_end getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      bypass_buffer $inst
      incr collapsed
      set again 1
      break
    }
  }
}
# A dummy load (clkload*) that the builder hung on those nets, a cell whose
# output drives nothing, goes too.
set trunk_loads {}
foreach iterm [$trunk_end getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set drives 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set drives 1
    }
  }
  if {$drives} {
    lappend trunk_loads [$inst getName]
  } else {
    odb::dbInst_destroy $inst
    incr collapsed
  }
}
if {[lsort $trunk_loads] ne [lsort [lmap gate $gates {$gate getName}]]} {
  utl::error FLW 149 "the trunk's last net drives [join $trunk_loads {, }], not the three dividing gates"
}
utl::info FLW 150 "$collapsed buffers and dummy loads of the tree builder removed between the last trunk buffer and the dividing gates"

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

# ARRIVAL MEASURES
# A pin's rising clock arrival at the slow corner (clock_rise, in
# flow/clock_latency.tcl), and a clock's mean register arrival there, on the
# current estimates.
proc mean_latency {clock} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {![dict exists $means slow]} {
    utl::error FLW 64 "no latency of $clock at the slow corner"
  }
  return [dict get $means slow]
}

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
# 0.05 ns and the clk_cfg domain by 0.15 ns. With both at the mean, the routed
# database of commit b220b32 had its latest clk_core register at 3.009 ns
# and its latest clk_cfg register at 3.164 ns at slow, with clk_core's skew at
# 0.411 ns. With 0.1 and 0.25 ns (release 1.2's first build, the builder's
# two trunk levels still in) clk_core reached 3.090 ns, the deconvolver's
# tree latest, and clk_cfg 2.936 ns. Without those levels (TRUNK END) every
# domain starts 0.19 ns earlier at the tree stage. In the trial of that step
# with 0.1 ns, the routed gated trees' means lay 0.10 to 0.35 ns below the
# deconvolver tree's (2.862 ns at slow; the latest gated tree 2.762 ns) and
# clk_core's skew was 0.587 ns, between the deconvolver's latest register and
# the earliest SRAM clock pin, whose wrapper's trees were among the earliest:
# 0.05 ns brings those trees closer and leaves the deconvolver's tree the
# latest. clk_cfg is set 0.15 ns short, its b220b32 excess over clk_core.
set gated_below 0.05e-9
set cfg_below 0.15e-9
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
# CLK_SMP TREE
# The clk_smp tree is short (26 registers), and with the builder's delay
# buffers gone from the trunk end its registers come early: delay cells
# between the clk_smp gate and its driver bring their mean arrival at the
# slow corner to the clk_core mean that the balance gave, in two rounds.
# Routed, the clk_smp branch comes out earlier than estimated against the
# divided trees: with it 0.3 ns before the clk_core mean here, the routed
# clk_smp registers once came 0.6 ns before it, and the capture pairs'
# arrival difference reached 0.52 ns of the 0.6 ns limit.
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
utl::info FLW 146 [format "clk_smp registers %+.3f ns from the clk_core mean after the balance: %d delay cells ahead of the clk_smp tree, then %+.3f ns" \
  [expr {-$smp_offset * 1e9}] $smp_cells [expr {([mean_latency clk_smp] - [mean_latency clk_core]) * 1e9}]]
set spread {}
dict for {name value} [tree_means $unit_gates] {
  lappend spread [expr {[lindex $value 0] * 1e9}]
}
utl::info FLW 143 [format "gated trees: %d delay cells in all, tree means at slow from %.3f to %.3f ns" \
  $delay_count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# FAR REGISTERS
# The builder's clusters can hang a register far from its leaf buffer. In the
# third release build of release 1.2 the two phase-counter flops, which stand
# beside the dividing gates, hung on a clk_smp leaf whose sg13g2_buf_16 stood
# 860 um west among the capture registers, and their clock slew at the
# typical corner was 152.93 ps against sign-off's 150 ps. A register more
# than 400 um from its leaf buffer and within 100 um of the gate driver at
# the root of its tree leaves that leaf for one of its own: an sg13g2_buf_4
# beside it, fed from the gate driver's net through delay cells that bring
# it to the mean arrival of its clock's registers at the slow corner, in two
# rounds, the first 0.1 ns short, as the clk_smp tree above. A general split
# of far leaf pins, tried on the same build, moved 27 nets and raised the
# scan pins' cross-domain difference to 0.598 ns; this step moves only
# registers that stand at their tree's root.
set far_from_leaf 400.0
set near_root 100.0
proc centre_distance {a b} {
  global block
  set dbu [$block getDefUnits]
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $dbu}]
}
# The net of the gate driver above NET, through buffers and delay cells, or
# NULL where the tree has none.
proc gate_driver_net {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[string match clock_gate_driver_* [$driver getName]]} {
      return $net
    }
    if {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
}
set far {}
foreach net [by_name [$block getNets]] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf [$net getFirstDriverInst]
  if {$leaf eq "NULL" || [string match clock_gate_driver_* [$leaf getName]] || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    continue
  }
  set root [gate_driver_net $net]
  if {$root eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    if {[centre_distance $inst $leaf] > $far_from_leaf && [centre_distance $inst [$root getFirstDriverInst]] < $near_root} {
      dict lappend far [$root getName] $iterm
    }
  }
}
set far_leaves 0
dict for {root_name iterms} $far {
  set root [$block findNet $root_name]
  set gate [branch_of [lindex $iterms 0]]
  set dividing {u_clocks/u_gate_smp/u_cell clk_smp u_clocks/u_gate_core/u_cell clk_core u_clocks/u_gate_cfg/u_cell clk_cfg}
  set clock [expr {[dict exists $dividing $gate] ? [dict get $dividing $gate] : [clock_of_gate [find_inst $gate]]}]
  incr far_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_far_buffer_$far_leaves]
  set leaf_net [odb::dbNet_create $block clock_far_$far_leaves]
  $leaf_net setSigType CLOCK
  set x 0
  set y 0
  set names {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    lappend names [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $leaf_net
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set cells 0
  foreach round {1 2} {
    set total 0.0
    foreach name $names {
      set total [expr {$total + [clock_rise $name/CLK $clock]}]
    }
    set need [expr {[mean_latency $clock] - $total / [llength $names] - ($round == 1 ? 0.1e-9 : 0.03e-9)}]
    if {$need >= 0.08e-9} {
      incr cells [llength [insert_delay [$buffer findITerm A] $need $x $y]]
      detailed_placement
      estimate_parasitics -placement
    }
  }
  set total 0.0
  foreach name $names {
    set total [expr {$total + [clock_rise $name/CLK $clock]}]
  }
  utl::info FLW 167 [format "%s: %d far registers (%s) on a leaf of their own from %s with %d delay cells, %+.3f ns from the %s mean at slow" \
    [$buffer getName] [llength $names] [join $names {, }] $root_name $cells \
    [expr {($total / [llength $names] - [mean_latency $clock]) * 1e9}] $clock]
}
utl::info FLW 168 "$far_leaves leaves for registers far from their leaf buffer and near their tree's root"

# SRAM CLOCK ADVANCE
# Each SRAM clock pin is driven by a buffer of its own (sg13g2_buf_4) beside
# the macro, fed from the nearest net of the free clk_core tree, with room
# under the fanout limit, whose driver's arrival is at least 0.4 ns before
# the target: 0.12 ns before the mean arrival of the wrapper's registers at
# the slow corner here, so that routed it comes out between 0.1 and 0.25 ns.
# In the trial of this step, with 0.2 ns here, the pins with delay cells came
# out of the detailed route 0.01 to 0.12 ns further ahead than these
# estimates gave (0.07 ns on average), since the registers' trees gain more
# delay from their routed wire than the short chains of delay cells do: six
# of ten went over the plan's 0.3 ns, and clk_core's skew, which counts the
# pins, reached 0.682 ns. With 0.14 ns the pins ended 0.118 to 0.192 ns ahead
# here and 0.149 to 0.259 ns routed, and the skew 0.587 ns against 0.6 ns. Delay cells
# ahead of the buffer then fill what is left, in three rounds, each on the
# whole design's estimates, the first 0.1 ns short:
# a delay cell on its real load is slower than its table figure, and a
# trial's single round put two pins 0.12 ns past the target. In the first build of
# release 1.2 the net was taken when it was 0.2 ns early, counting 0.1 ns
# for the buffer, and the delay cells were judged on estimates of the two
# changed nets alone, before the buffer was legalised: six pins took no
# delay cell there, but the stage's own final estimates put them 0.03 to
# 0.10 ns ahead of their registers, and routed 0.00 to 0.03 ns (the buffer
# with its wire from the tree net took up to 0.28 ns); the four pins with
# delay cells came out within 0.07 ns of their estimate. The ECO stage then
# trims each pin on the routed database's extraction to 0.12 to 0.25 ns ahead
# (flow/eco.tcl, SRAM CLOCK ADVANCE).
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
set sram_advance 0.12e-9
set sram_early 0.4e-9
set sram_short 0.1e-9
set sram_buffers 0
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc sram_target {iterm} {
  global sram_advance
  return [expr {[wrapper_register_mean [$iterm getInst]] - $sram_advance}]
}
set sram_feeds {}
foreach iterm $sram_clock_pins {
  set target [sram_target $iterm]
  set pin_box [$iterm getBBox]
  set candidates {}
  foreach net $free_core_nets {
    if {[sink_count $net] >= 8} {
      continue
    }
    set driver [$net getFirstDriverInst]
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$target - [clock_rise [$driver getName]/X] >= $sram_early} {
      lappend candidates [list $distance $net]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 145 "no free clk_core tree net with room and early enough for [$iterm getName]"
  }
  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffers]
  set pin_net [odb::dbNet_create $block sram_clock_$sram_buffers]
  $pin_net setSigType CLOCK
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  set best [lindex [lindex [lsort -integer -index 0 $candidates] 0] 1]
  [$buffer findITerm A] connect $best
  dict set sram_feeds [$iterm getName] [list $iterm $buffer [$best getName] 0]
}
detailed_placement
estimate_parasitics -placement
# One pin at a time, each step on the whole design's estimates: a pin that
# comes later than its target with no delay cell (the wire from a distant
# tree net is slow) moves up the free tree, to the input net of its net's
# driver, until it is early; delay cells then fill what is left. Each move
# loads a net nearer the root with a long wire: moved while less than 0.1 ns
# early, four pins moved in the second release build; moved only when late,
# none moved in the trial named at TRUNK.
dict for {name feed} $sram_feeds {
  lassign $feed iterm buffer source padding
  set feed_net [[$buffer findITerm A] getNet]
  set raised 0
  while {[sram_target $iterm] - [clock_rise $name] < 0.0} {
    set driver [$feed_net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {[lsearch -exact $free_core_nets $upper] < 0} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    set feed_net $upper
    incr raised
    estimate_parasitics -placement
  }
  foreach round {1 2 3} {
    set left [expr {[sram_target $iterm] - [clock_rise $name] - ($round == 1 ? $sram_short : 0.0)}]
    if {$left >= 0.05e-9} {
      set box [$buffer getBBox]
      incr padding [llength [insert_delay [$buffer findITerm A] $left [$box xMin] [$box yMin]]]
      estimate_parasitics -placement
    }
  }
  dict set sram_feeds $name [list $iterm $buffer [$feed_net getName] $padding]
  if {$raised > 0} {
    utl::info FLW 151 "$name moved $raised levels up the free clk_core tree, to [$feed_net getName]"
  }
}
# A pin's move up the tree loads the nets above the pins taken before it:
# one last round over every pin fills what that left.
dict for {name feed} $sram_feeds {
  lassign $feed iterm buffer source padding
  set left [expr {[sram_target $iterm] - [clock_rise $name]}]
  if {$left >= 0.05e-9} {
    set box [$buffer getBBox]
    incr padding [llength [insert_delay [$buffer findITerm A] $left [$box xMin] [$box yMin]]]
    estimate_parasitics -placement
    dict set sram_feeds $name [list $iterm $buffer $source $padding]
  }
}
detailed_placement
estimate_parasitics -placement
dict for {name feed} $sram_feeds {
  lassign $feed iterm buffer source padding
  set advance [expr {[sram_target $iterm] + $sram_advance - [clock_rise $name]}]
  utl::info FLW 60 [format "%s through %s from %s with %d delay cells: %.3f ns ahead of its registers' mean" \
    $name [$buffer getName] $source $padding [expr {$advance * 1e9}]]
}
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
