set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_1_place_gp.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# SCAN CHAINS
# execute_dft_plan makes the 8 chains on the scan ports that the RTL declares
# and connects every scan enable. Its order is then replaced twice, by
# flow/scan_stitch.tcl and flow/scan_order.py: here from the global placement,
# so that repair sees stitches of their final length, and again after
# detailed placement. Domains are mixed on every chain: in shift mode
# scan_clk clocks all registers through one tree.
source $::env(FLOW_DIR)/scan_stitch.tcl
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
set scan_work $::env(RESULTS_DIR)/3_scan_order
restitch_scan_chains ${scan_work}_global.txt
utl::info FLW 23 "scan stitches from global placement: [stitch_summary [scan_stitch_spans]]"

# The ties that held scan_out low before stitching now drive nothing.
set unloaded {}
foreach inst [$block getInsts] {
  foreach pin {L_HI L_LO} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] == 1 && [[$iterm getNet] getBTermCount] == 0} {
      lappend unloaded [list [$inst getName] [[$iterm getNet] getName]]
    }
  }
}
foreach tie $unloaded {
  lassign $tie inst net
  delete_instance $inst
  delete_net $net
}
utl::info FLW 21 "removed [llength $unloaded] unloaded ties"

# SHARED TIES
# The floorplan gives every tied pin a tie cell of its own (repair_tie_fanout):
# the first build of release 1.2 had 4,256 of them, 30,888 um2 or 4.8% of its
# cell area. One tie output may serve 8 pins, the Liberty's fanout limit. The
# loads of single-load ties are grouped by 40 um squares of the global
# placement, at most 8 to a group; the group's tie nearest its centre moves
# to the centre and serves the group, and the others go. Ties that already
# serve several pins and the spares' fixed ties stay as they are.
set tie_square 40.0
set tie_fanout 8
set dbu [$block getDbUnitsPerMicron]
set ties_before 0
set ties_removed 0
foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    incr ties_before
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load $iterm
      }
    }
    lassign [pin_centre [[$load getInst] getBBox]] x y
    set key [list [expr {int($x / $dbu / $tie_square)}] [expr {int($y / $dbu / $tie_square)}]]
    dict lappend squares $key [list $x $y $inst $net $load]
  }
  dict for {key members} $squares {
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    set groups [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set keeper ""
      foreach member $group {
        lassign [pin_centre [[lindex $member 2] getBBox]] tx ty
        set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$keeper eq "" || $distance < $best} {
          set keeper $member
          set best $distance
        }
      }
      set keeper_net [lindex $keeper 3]
      foreach member $group {
        if {$member eq $keeper} {
          continue
        }
        lassign $member x y inst net load
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
      }
      set keeper_inst [lindex $keeper 2]
      $keeper_inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    }
  }
}
utl::info FLW 26 "ties shared: $ties_before tie cells, $ties_removed removed, at most $tie_fanout loads each within $tie_square um squares"

# REPAIR
# Port buffers, then electrical and setup repair at both corners, as the
# flow's resize stage does, and setup repair before the clock tree.
buffer_ports
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -verbose

# RESET SYNCHRONISERS
# Each reset input's port buffer and its synchroniser's two stages stand in a
# row beside the port, from the core edge inwards, and stay there (FIRM). The
# path from rst_cfg_n to its first stage, bounded by set_max_delay, was the
# worst setup path in shift mode in the first build of release 1.2: the
# placer had left the port buffer 109 um from the east pin and the first
# stage 91 um further, 0.174 ns of buffer and wire at slow against 0.102 ns
# from rst_core_n, whose synchroniser stood at its pin. The two stages stay
# side by side, so that the first has the whole cycle to settle.
set core [$block getCoreArea]
set synchroniser_cells {}
foreach port {rst_core_n rst_cfg_n} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 27 "$port: [llength $loads] loads on [$net getName], expected the synchroniser's first stage through buffers only"
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      utl::error FLW 28 "$port: [$inst getName] between the port and the first stage is not a buffer"
    }
    set net [[$inst findITerm X] getNet]
  }
  set second ""
  foreach iterm [[[[lindex $cells end] findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 29 "$port: no second stage behind [[lindex $cells end] getName]"
  }
  lappend cells $second
  lassign [port_centre $bterm] px py
  if {$px <= [$core xMin]} {
    set x [$core xMin]
    set step 1
  } elseif {$px >= [$core xMax]} {
    set x [$core xMax]
    set step -1
  } else {
    utl::error FLW 147 "$port is not on the west or east edge"
  }
  set gap [expr {round(2.0 * $dbu)}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$step > 0} {
      set x [expr {$x + $gap}]
      $inst setLocation $x [expr {round($py)}]
      set x [expr {$x + $width}]
    } else {
      set x [expr {$x - $gap - $width}]
      $inst setLocation $x [expr {round($py)}]
    }
    $inst setPlacementStatus PLACED
    lappend synchroniser_cells $inst
  }
  utl::info FLW 148 [format "%s: %s beside the port" $port [join [lmap inst $cells {$inst getName}] ", "]]
}

# DETAILED PLACEMENT
detailed_placement
foreach inst $synchroniser_cells {
  $inst setPlacementStatus FIRM
}
improve_placement
optimize_mirroring

# SCAN CHAINS AGAIN
# Repair and detailed placement moved the flops: the chains are stitched
# again in the same way from the legal placement, the buffers on the old
# stitches removed, the new stitches repaired and the placement legalised.
estimate_parasitics -placement
set removed [restitch_scan_chains ${scan_work}_detailed.txt]
utl::info FLW 24 "scan chains stitched again after detailed placement; $removed buffers of the old stitches removed"
estimate_parasitics -placement
repair_design -verbose
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 22 "$violations placement violations"
}
estimate_parasitics -placement
utl::info FLW 25 "scan stitches after detailed placement: [stitch_summary [scan_stitch_spans]]"

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
