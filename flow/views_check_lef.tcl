# READ-BACK: LAYOUT ABSTRACT
# The abstract in a fresh session with the kit's technology and cell LEFs:
# outline, signal pins on the edges that the floorplan gives (specification,
# Floorplan), obstructions, supply pins on TopMetal1 and nothing on TopMetal2.
set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster hinterland_lwr]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
if {$master eq "NULL"} {
  utl::error FLW 102 "$::env(CHECK_LEF) holds no macro hinterland_lwr"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE
if {abs($width / double($dbu) - $::env(DIE_WIDTH)) > 1e-6 || abs($height / double($dbu) - $::env(DIE_HEIGHT)) > 1e-6} {
  fail "outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, not $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
}

# SIGNAL PINS
# The floorplan's rule: acquisition, laser-driver and test ports on the west
# edge, host and report ports on the east edge, all on Metal3.
set west_patterns {clk_smp adc_data_i* seq_chip_o clk_core_o rst_core_n scan_*}
set east_patterns {clk_cfg_o rst_cfg_n reg_* rpt_*}
set count {west 0 east 0 VDD 0 VSS 0}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    if {$name ni {VDD VSS} || ($name eq "VDD") != ($type eq "POWER")} {
      fail "supply pin $name of type $type"
      continue
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    dict incr count $name [llength $boxes]
    continue
  }
  set side ""
  foreach edge {west east} {
    foreach pattern [set ${edge}_patterns] {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "pin $name belongs to no edge"
    continue
  }
  dict incr count $side
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "Metal3"} {
      fail "pin $name on $layer"
    }
    if {($side eq "west" && [$box xMin] != 0) || ($side eq "east" && [$box xMax] != $width)} {
      fail "pin $name is not on the $side edge"
    }
    if {[$box yMin] < 0 || [$box yMax] > $height} {
      fail "pin $name leaves the outline"
    }
  }
}
dict for {group number} $count {
  if {$number == 0} {
    fail "no pin on the $group [expr {$group in {west east} ? "edge" : "net"}]"
  }
}

# OBSTRUCTIONS
# Every layer that the block draws, Metal1 to TopMetal1, is obstructed over
# the core; TopMetal2 belongs to the chip.
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    fail "no obstruction on $layer"
  }
}
if {[dict exists $obstructed TopMetal2]} {
  fail "obstruction on TopMetal2"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary "LEF CHECK: $verdict ([dict get $count west] west pins, [dict get $count east] east pins, [dict get $count VDD] VDD and [dict get $count VSS] VSS shapes on TopMetal1, obstructions on [lsort [dict keys $obstructed]], [llength $failures] failures)"
puts $summary
set handle [open $::env(CHECK_REPORT) w]
foreach message $failures {
  puts $handle "FAIL: $message"
}
puts $handle $summary
close $handle
if {[llength $failures]} {
  exit 1
}
