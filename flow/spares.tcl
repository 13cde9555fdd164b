set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height 3.78

source $::env(FLOW_DIR)/fixed_cells.tcl
hold_fixed_cells

# SPARE CELLS FOR METAL-ONLY CHANGES
# Clusters of unused cells over the logic band, placed and locked before
# global placement, so that a later change can be made in the metal layers
# alone (specification, Spare cells; the derivation is in doc/spares.rst).
#
# The bound: a change of release 1.1's size and mix, 15 mux2, 10 nand2,
# 10 o21ai and 1 nor3 (36 cells), finds all its cells within SPARE_DISTANCE
# um (Manhattan, to the far corner of each cluster that it draws from) of
# any point of the band's rows. A cluster holds half of that mix, so a
# change draws from the two nearest clusters, and the clusters stand on a
# grid of SPARE_ROWS rows and as few columns as meet the bound; the stage
# stops if no column count up to SPARE_MAX_COLUMNS (40) does.
set distance_bound $::env(SPARE_DISTANCE)
set grid_rows $::env(SPARE_ROWS)
set max_columns [expr {[info exists ::env(SPARE_MAX_COLUMNS)] ? $::env(SPARE_MAX_COLUMNS) : 40}]
set change_mix {sg13g2_mux2_1 15 sg13g2_nand2_1 10 sg13g2_o21ai_1 10 sg13g2_nor3_1 1}

# Cluster contents, in placement order: {name master}. Drive strength 1,
# the size that synthesis and release 1.1's change used, except one inv_4
# that can drive a long new wire or, with an inv_1, buffer one. The flop is
# the design's only register cell.
set template {
  ff0 sg13g2_sdfrbp_1
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1 mux2 sg13g2_mux2_1 mux3 sg13g2_mux2_1
  mux4 sg13g2_mux2_1 mux5 sg13g2_mux2_1 mux6 sg13g2_mux2_1 mux7 sg13g2_mux2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand3 sg13g2_nand2_1 nand4 sg13g2_nand2_1
  oai0 sg13g2_o21ai_1 oai1 sg13g2_o21ai_1 oai2 sg13g2_o21ai_1 oai3 sg13g2_o21ai_1 oai4 sg13g2_o21ai_1
  nor30 sg13g2_nor3_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 aoi0 sg13g2_a21oi_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 inv2 sg13g2_inv_4
}
# Inputs left open for scan insertion (the flop's scan data and enable),
# the clock pin, and the pins tied high; every other input is tied low.
# Outputs stay unconnected, but the flop's Q, which gets a net without
# loads for scan insertion (below).
set scan_pins {SCD SCE}
set high_pins {RESET_B}
# A tie cell drives at most 8 inputs, the kit's fanout limit.
set tie_fanout 8

# KEEP-OUTS
# A cluster stays 10 um clear of every placement blockage (the macros with
# their 10 um halos and the channels), so that the SRAM pins keep their
# access; 10 um clear of every cell that an earlier stage fixed; and clear
# of the clock root: the rows from 3 below to 4 above the dividing gates,
# from the west core edge, where the clock mux stands, along the trunk to
# 400 um east of the gates, where the tree stage fixes the phase counter,
# the trunk buffers, the unit clock gates and their drivers.
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [grow [box_um [$blockage getBBox]] 10.0]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend keep_outs [grow [box_um [$inst getBBox]] 10.0]
  }
}
set root_gate [$block findInst u_clocks/u_gate_core/u_cell]
if {$root_gate eq "NULL"} {
  utl::error FLW 80 "no clock gate u_clocks/u_gate_core/u_cell"
}
lassign [box_um [$root_gate getBBox]] root_x root_y
set clock_keep_out [list [um [$core xMin]] [expr {$root_y - 3 * $row_height}] [expr {$root_x + 400.0}] [expr {$root_y + 5 * $row_height}]]
lappend keep_outs $clock_keep_out

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# True if the box is inside the rows: every row that it crosses in y holds
# its whole width, and its height is covered by rows.
proc in_rows {box} {
  global block row_height
  lassign $box x0 y0 x1 y1
  set covered 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$ry1 <= $y0 + 1e-6 || $ry0 >= $y1 - 1e-6} {
      continue
    }
    if {$rx0 <= $x0 + 1e-6 && $x1 <= $rx1 + 1e-6} {
      set covered [expr {$covered + min($ry1, $y1) - max($ry0, $y0)}]
    }
  }
  return [expr {$covered >= $y1 - $y0 - 1e-6}]
}
# Clusters already placed on the grid being laid out count as keep-outs
# too, with a gap of one site width, so that two clusters that move off
# their grid points to the same place beside a macro do not overlap.
set taken {}
proc clear {box} {
  global keep_outs taken
  foreach keep_out [concat $keep_outs $taken] {
    if {[overlaps $box $keep_out]} {
      return 0
    }
  }
  return [in_rows $box]
}

# CLUSTER SHAPE
# The cells in rows of at most 40 um, each tie cell ahead of the first cell
# that it drives.
set cluster_rows_max_width 40.0
set cells {}
set ties {}
set tie_loads {}
set low_count 0
set high_count 0
foreach {name master_name} $template {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 81 "no master $master_name"
  }
  set before {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    if {$pin in $scan_pins || $pin eq "CLK"} {
      continue
    }
    if {$pin in $high_pins} {
      set tie hi[expr {$high_count / $tie_fanout}]
      incr high_count
    } else {
      set tie lo[expr {$low_count / $tie_fanout}]
      incr low_count
    }
    if {![dict exists $tie_loads $tie]} {
      lappend before $tie [expr {[string match hi* $tie] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      dict set tie_loads $tie {}
    }
    dict lappend tie_loads $tie [list $name $pin]
  }
  set cells [concat $cells $before [list $name $master_name]]
}
set slots {}
set x 0.0
set row 0
foreach {name master_name} $cells {
  set width [um [[$db findMaster $master_name] getWidth]]
  if {$x > 0.0 && $x + $width > $cluster_rows_max_width} {
    set x 0.0
    incr row
  }
  lappend slots $name $master_name $x $row
  set x [expr {$x + $width}]
}
set cluster_height [expr {($row + 1) * $row_height}]
set cluster_width 0.0
foreach {name master_name x row} $slots {
  set cluster_width [expr {max($cluster_width, $x + [um [[$db findMaster $master_name] getWidth]])}]
}

# GRID
# Rows of clusters evenly from 20 um above the south macro row's halo to 20
# um below the north one's, which bound the band over its whole width;
# columns evenly from 20 um inside the west core edge to 20 um inside the
# east one. A grid point whose cluster would not be clear moves to the
# nearest clear place, trying steps of one row in y and one site in x.
set south_edge [um [$core yMin]]
set north_edge [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {abs($y0 - [um [$core yMin]]) < 1e-3} {
    set south_edge [expr {max($south_edge, $y1)}]
  }
  if {abs($y1 - [um [$core yMax]]) < 1e-3} {
    set north_edge [expr {min($north_edge, $y0)}]
  }
}
set y_first [expr {$south_edge + 10.0 + 20.0}]
set y_last [expr {$north_edge - 10.0 - 20.0 - $cluster_height}]
set x_first [expr {[um [$core xMin]] + 20.0}]
set x_last [expr {[um [$core xMax]] - 20.0 - $cluster_width}]
set core_y0 [um [$core yMin]]
set core_x0 [um [$core xMin]]
proc snap {x y} {
  global core_x0 core_y0 site_width row_height
  return [list [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}] \
    [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]]
}
proc cluster_box {x y} {
  global cluster_width cluster_height
  return [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
}
proc nearest_clear {x y} {
  global site_width row_height
  lassign [snap $x $y] x y
  if {[clear [cluster_box $x $y]]} {
    return [list $x $y 0.0]
  }
  # Search outward in rings of Manhattan distance.
  for {set step 1} {$step <= 400} {incr step} {
    set best {}
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
      set cx [expr {$x + $dx * $site_width * 4}]
      set cy [expr {$y + $dy * $row_height}]
      if {[clear [cluster_box $cx $cy]]} {
        set moved [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $moved < [lindex $best 2]} {
          set best [list $cx $cy $moved]
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  utl::error FLW 82 [format "no clear place for a spare cluster near (%.2f, %.2f)" $x $y]
}
proc grid {columns} {
  global grid_rows x_first x_last y_first y_last taken site_width
  set points {}
  set taken {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    set y [expr {$y_first + $j * ($y_last - $y_first) / ($grid_rows - 1)}]
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x_first + $i * ($x_last - $x_first) / ($columns - 1)}]
      lassign [nearest_clear $x $y] cx cy moved
      lappend taken [grow [cluster_box $cx $cy] $site_width]
      lappend points [list [format "spare_r%d_c%02d" $j $i] $cx $cy $moved]
    }
  }
  return $points
}

# DISTANCE
# For each sample point, every 20 um along the middle of every row and at
# each row end, the smallest radius within which the clusters hold the
# whole change: clusters in order of the distance to their far corner,
# taken until each cell type of the mix is covered. The largest over all
# points is the measured distance.
set per_cluster {}
foreach {name master_name x row} $slots {
  dict incr per_cluster $master_name
}
set samples {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  set ym [expr {($ry0 + $ry1) / 2.0}]
  for {set sx $rx0} {$sx < $rx1} {set sx [expr {$sx + 20.0}]} {
    lappend samples $sx $ym
  }
  lappend samples $rx1 $ym
}
proc measured_distance {points} {
  global samples change_mix per_cluster cluster_width cluster_height
  set worst 0.0
  set worst_at {}
  set needs {}
  foreach {master need} $change_mix {
    if {![dict exists $per_cluster $master]} {
      utl::error FLW 83 "a cluster holds no $master"
    }
    lappend needs [expr {int(ceil($need / double([dict get $per_cluster $master])))}]
  }
  set clusters_needed [tcl::mathfunc::max {*}$needs]
  foreach {sx sy} $samples {
    set distances {}
    foreach point $points {
      lassign $point name cx cy
      set fx [expr {max(abs($sx - $cx), abs($sx - $cx - $cluster_width))}]
      set fy [expr {max(abs($sy - $cy), abs($sy - $cy - $cluster_height))}]
      lappend distances [expr {$fx + $fy}]
    }
    set radius [lindex [lsort -real $distances] [expr {$clusters_needed - 1}]]
    if {$radius > $worst} {
      set worst $radius
      set worst_at [list $sx $sy]
    }
  }
  return [list $worst $worst_at $clusters_needed]
}

set chosen {}
# The search starts at the count whose pitch across is twice the bound,
# which no grid can beat.
set first_columns [expr {max(2, int(ceil(($x_last - $x_first) / (2.0 * $distance_bound))) + 1)}]
for {set columns $first_columns} {$columns <= $max_columns} {incr columns} {
  set points [grid $columns]
  lassign [measured_distance $points] worst worst_at clusters_needed
  utl::info FLW 84 [format "%d rows x %d columns: a change within %.1f um everywhere (worst at %.1f, %.1f)" \
    $grid_rows $columns $worst {*}$worst_at]
  if {$worst <= $distance_bound} {
    set chosen $points
    break
  }
}
if {$chosen eq {}} {
  utl::error FLW 85 "no grid of up to $max_columns columns brings a change within $distance_bound um"
}
set pitch_x [expr {($x_last - $x_first) / ($columns - 1)}]
set pitch_y [expr {($y_last - $y_first) / ($grid_rows - 1)}]
utl::info FLW 86 [format "grid %d x %d, pitch %.1f um across and %.1f um up, cluster %.2f x %.2f um, a change from %d clusters within %.1f um (bound %.1f)" \
  $grid_rows $columns $pitch_x $pitch_y $cluster_width $cluster_height $clusters_needed $worst $distance_bound]

# CLOCK DOMAIN
# A spare flop hangs on the root net of the clock of the registers around
# it, before the tree stage, so that the tree builder balances it with them.
# The units' registers are on clk_core; the east port registers, the only
# clk_cfg registers with a fixed side (they stand at the east pins, as the
# forwarded clk_cfg_o is taken from their leaf), are the local domain of the
# column nearest the east edge. clk_smp clocks only the capture pipeline.
set clock_nets {}
foreach {domain gate} {clk_core u_gate_core clk_cfg u_gate_cfg} {
  set inst [$block findInst u_clocks/$gate/u_cell]
  if {$inst eq "NULL"} {
    utl::error FLW 87 "no clock gate u_clocks/$gate/u_cell"
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 88 "u_clocks/$gate/u_cell drives no net"
  }
  dict set clock_nets $domain $net
}

# CELLS AND TIES
set tie_low_net [dict create]
set placed_count 0
set area 0.0
set domains {clk_core 0 clk_cfg 0}
foreach point $chosen {
  lassign $point cluster cx cy moved
  set domain [expr {[string match *_c[format %02d [expr {$columns - 1}]] $cluster] ? "clk_cfg" : "clk_core"}]
  dict incr domains $domain
  set insts {}
  foreach {name master_name x row} $slots {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$name]
    dict set insts $name $inst
    fix_cell $inst [expr {$cx + $x}] [expr {$cy + ($row + 0.5) * $row_height}]
    incr placed_count
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  dict for {tie loads} $tie_loads {
    set tie_inst [dict get $insts $tie]
    set net [odb::dbNet_create $block ${cluster}_${tie}_net]
    [$tie_inst findITerm [expr {[string match hi* $tie] ? "L_HI" : "L_LO"}]] connect $net
    foreach load $loads {
      lassign $load name pin
      [[dict get $insts $name] findITerm $pin] connect $net
    }
  }
  foreach {name master_name x row} $slots {
    set inst [dict get $insts $name]
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL"} {
      $clk connect [dict get $clock_nets $domain]
      # Q on a net of its own, with no load. Scan insertion joins a flop
      # whose Q has no net at the end of a chain to the scan_out port's net
      # as it finds it, which still has the RTL's tie cell on it: chain 7
      # ended so on a spare flop, and its output fought the tie.
      set q_net [odb::dbNet_create $block ${cluster}_${name}_q]
      [$inst findITerm Q] connect $q_net
    }
  }
  if {$moved > 0.0} {
    utl::info FLW 89 [format "%s moved %.1f um off its grid point to (%.2f, %.2f)" $cluster $moved $cx $cy]
  }
}
global_connect
utl::info FLW 90 [format "%d spare clusters, %d cells, %.1f um2 (clk_core flops %d, clk_cfg flops %d)" \
  [llength $chosen] $placed_count $area [dict get $domains clk_core] [dict get $domains clk_cfg]]

# The placed clusters again, from their cells: every cell must lie in its
# cluster's planned box, and the distance is measured again on the boxes
# of the placed cells.
set taken {}
set placed_points {}
foreach point $chosen {
  lassign $point cluster cx cy
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
      set x0 [expr {min($x0, $ix0)}]
      set y0 [expr {min($y0, $iy0)}]
      set x1 [expr {max($x1, $ix1)}]
      set y1 [expr {max($y1, $iy1)}]
    }
  }
  lassign [cluster_box $cx $cy] bx0 by0 bx1 by1
  if {$x0 < $bx0 - 1e-3 || $y0 < $by0 - 1e-3 || $x1 > $bx1 + 1e-3 || $y1 > $by1 + 1e-3} {
    utl::error FLW 91 [format "%s placed over (%.2f, %.2f) to (%.2f, %.2f), outside its box (%.2f, %.2f) to (%.2f, %.2f)" \
      $cluster $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1]
  }
  if {![clear [list $x0 $y0 $x1 $y1]]} {
    utl::error FLW 92 "$cluster is not clear of the keep-outs"
  }
  lappend placed_points [list $cluster $x0 $y0]
}
lassign [measured_distance $placed_points] placed_worst
if {$placed_worst > $distance_bound} {
  utl::error FLW 93 [format "placed clusters bring a change within %.1f um only, bound %.1f" $placed_worst $distance_bound]
}
utl::info FLW 94 [format "placed: a change within %.1f um of every point of the band" $placed_worst]

# The list of spare cells, which the spares check holds later databases to:
# instance, master, location (um), orientation and clock net.
set list_file [open $::env(RESULTS_DIR)/2_spares.txt w]
puts $list_file "# Written by flow/spares.tcl (make spares): instance master x_um y_um orientation clock_net"
foreach inst [$block getInsts] {
  if {[regexp {^spare_r[0-9]+_c[0-9]+_} [$inst getName]]} {
    lassign [$inst getLocation] ix iy
    set clk [$inst findITerm CLK]
    set clock [expr {$clk eq "NULL" ? "-" : [[$clk getNet] getName]}]
    puts $list_file [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] [um $ix] [um $iy] [$inst getOrient] $clock]
  }
}
close $list_file

write_db $::env(RESULTS_DIR)/2_spares.odb
