set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl

# NETLIST
if {![file isfile $::env(NETLIST)]} {
  utl::error FLW 50 "no synthesised netlist at $::env(NETLIST)"
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(NETLIST)
link_design hinterland_lwr

# AREAS
# Standard cells at their slow Liberty area, macros at their LEF outline. At
# synthesis ABC's buffers (its numbered names) and the tie cells are left out,
# as in the cell counts: the floorplan removes the buffers and makes the ties
# again for each load.
set liberty_area {}
proc stage_areas {block synthesis} {
  global liberty_area
  set dbu [$block getDefUnits]
  set figures {cells 0 cell_area 0.0 left_out 0 macros 0 macro_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      continue
    }
    if {$synthesis && ([string match sg13g2_tie* $name] || ([string match sg13g2_buf_* $name] && [regexp {(^|/)_[0-9]+_$} [$inst getName]]))} {
      dict incr figures left_out
      continue
    }
    if {![dict exists $liberty_area $name]} {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell] != 1} {
        utl::error FLW 51 "no single Liberty cell for $name"
      }
      dict set liberty_area $name [get_property $cell area]
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + [dict get $liberty_area $name]}]
  }
  return $figures
}
set synthesis [stage_areas [ord::get_db_block] 1]

# MACROS
# Eight SRAMs: two 2P 1024x32, four 1P 1024x32 and two 1P 1024x64.
set macro_area [dict get $synthesis macro_area]
if {[dict get $synthesis macros] != 8 || round($macro_area) != 1616958} {
  utl::error FLW 52 [format "%d macros of %.1f um2, not 8 of 1,616,958 um2" [dict get $synthesis macros] $macro_area]
}
set cell_area [dict get $synthesis cell_area]

# OUTLINE AT 56%
# A 1.5:1 die with a 10 um core margin, rounded up to the site width and the
# row height, so that the core origin lies on both grids and whole rows fill
# the core. The die height h solves (1.5 h - 2 mx) (h - 2 my) = core area;
# the core takes the nearest whole number of rows, and the width the sites
# that reach the area.
set target 0.56
set aspect 1.5
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $target}]
set b [expr {-2.0 * $margin_x - 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

puts [format "synthesised standard cells: %d, %.0f um2 at the slow Liberty (%d ABC buffers and ties left out)" \
  [dict get $synthesis cells] $cell_area [dict get $synthesis left_out]]
puts [format "macros: %d, %.1f um2 from their LEF outlines" [dict get $synthesis macros] $macro_area]
puts [format "56%% outline: core %.2f x %.2f um (%d sites, %d rows), margins %.2f and %.2f um" \
  $core_width $core_height $sites $rows $margin_x $margin_y]
puts [format "width %.2f um, height %.2f um, die_area_um2 %.0f, core_area_um2 %.0f, aspect %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$core_width * $core_height}] [expr {$die_width / $die_height}]]
# Below 2,380 um of core PERM and CORR leave the macro rows (specification, Floorplan).
puts [format "PERM and CORR: %s" [expr {$core_width < 2380.0 ? "in the band, core narrower than 2,380 um" : "in the rows"}]]

# UTILIZATION BY STAGE
# The outline in use is DIE_WIDTH x DIE_HEIGHT; the floorplanner snaps its
# 10 um margins to the same grids. Floorplan and placement are read where
# their databases are built.
set use_width [expr {floor(($::env(DIE_WIDTH) - 10.0 - $margin_x) / $site_width) * $site_width}]
set use_height [expr {floor(($::env(DIE_HEIGHT) - 10.0 - $margin_y) / $row_height) * $row_height}]
puts [format "outline in use: die %s x %s um, core %.2f x %.2f um" $::env(DIE_WIDTH) $::env(DIE_HEIGHT) $use_width $use_height]
puts [format "%-10s %8s %14s %14s %14s %12s" stage cells "cell um2" "macro um2" "core um2" utilization]
proc report_stage {stage figures core} {
  set total [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
  puts [format "%-10s %8d %14.0f %14.0f %14.0f %11.2f%%" $stage [dict get $figures cells] \
    [dict get $figures cell_area] [dict get $figures macro_area] $core [expr {100.0 * $total / $core}]]
}
report_stage synthesis $synthesis [expr {$use_width * $use_height}]
foreach {stage path} [list floorplan $::env(FLOORPLAN_DB) placed $::env(PLACED_DB)] {
  if {![file isfile $path]} {
    puts [format "%-10s not built (no %s)" $stage $path]
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  report_stage $stage [stage_areas $block 0] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
}
