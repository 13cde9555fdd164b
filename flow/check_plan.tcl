# Scan procs (port_behind) shared with the place stage.
source $::env(FLOW_DIR)/scan_stitch.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
# DIE_WIDTH x DIE_HEIGHT from the flow settings, 1.5:1, with a 10 um margin,
# which the floorplanner snaps to the site grid and to whole rows.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
if {[$die xMin] != 0 || [$die yMin] != 0 || abs([um [$die xMax]] - $die_width) > 1e-6 || abs([um [$die yMax]] - $die_height) > 1e-6} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, not $die_width x $die_height um"
}
if {abs([$die dx] / double([$die dy]) - 1.5) > 0.01} {
  fail [format "outline is %.3f:1, not 1.5:1" [expr {[$die dx] / double([$die dy])}]]
}
foreach {name margin} [list west [um [$core xMin]] south [um [$core yMin]] \
    east [expr {[um [$die xMax]] - [um [$core xMax]]}] north [expr {[um [$die yMax]] - [um [$core yMax]]}]] {
  if {$margin < 10.0 || $margin > 10.0 + 3.78} {
    fail "core margin on the $name side is $margin um"
  }
}

# MACROS
# Two rows of four, flush with the north and south core edges, west to east in
# the order of the data flow, on the site grid, pins facing the band; the
# channels between them only as wide as the two macros' halos, evenly spread
# (specification, Floorplan).
set site_width 0.48
set north_row {u_mem_acc0 u_mem_xfa u_mem_perm u_mem_est0}
set south_row {u_mem_acc1 u_mem_xfb u_mem_corr u_mem_est1}
set macro_of {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[regexp {^(u_mem_[a-z0-9]+)/} [$inst getName] -> wrapper]} {
      dict set macro_of $wrapper $inst
    }
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros instead of 8"
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      incr low
    } elseif {[$pin yMax] == [$box yMax]} {
      incr high
    } else {
      return mixed
    }
  }
  return [expr {$low > 0 && $high == 0 ? "south" : ($high > 0 && $low == 0 ? "north" : "mixed")}]
}
# Orientation, pin edge and site grid of one wrapper's macro.
proc check_macro {inst wrapper orientation facing} {
  global core dbu site_width
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper stands in [$inst getOrient], not $orientation"
  }
  if {[pin_side $inst] ne $facing} {
    fail "$wrapper has its pins on the [pin_side $inst] edge, not facing $facing"
  }
  set offset [expr {([$box xMin] - [$core xMin]) / ($site_width * $dbu)}]
  if {abs($offset - round($offset)) > 1e-6} {
    fail "$wrapper is off the site grid"
  }
}
set channels {}
foreach {row orientation edge facing} [list $north_row R0 north south $south_row MX south north] {
  set previous ""
  foreach wrapper $row {
    if {![dict exists $macro_of $wrapper]} {
      fail "no macro under $wrapper"
      continue
    }
    set inst [dict get $macro_of $wrapper]
    set box [$inst getBBox]
    check_macro $inst $wrapper $orientation $facing
    if {($edge eq "north" && [$box yMax] != [$core yMax]) || ($edge eq "south" && [$box yMin] != [$core yMin])} {
      fail "$wrapper is not flush with the $edge core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
      fail "$wrapper leaves the core"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap <= 0} {
        fail "$wrapper overlaps or precedes its western neighbour"
      }
      lappend channels $gap [list [$previous xMax] [expr {$edge eq "north" ? max([$previous yMin], [$box yMin]) : [$core yMin]}] \
        [$box xMin] [expr {$edge eq "north" ? [$core yMax] : min([$previous yMax], [$box yMax])}]]
    }
    set previous $box
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
set gaps {}
foreach {gap region} $channels {
  lappend gaps $gap
}
if {[llength $gaps] != 6 || [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] > 2 * $site_width} {
  fail "channels are not evenly spread: $gaps um"
}

# The logic band lies between the rows.
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach wrapper $south_row {
  if {[dict exists $macro_of $wrapper]} {
    set band_y0 [expr {max($band_y0, [[[dict get $macro_of $wrapper] getBBox] yMax])}]
  }
}
foreach wrapper $north_row {
  if {[dict exists $macro_of $wrapper]} {
    set band_y1 [expr {min($band_y1, [[[dict get $macro_of $wrapper] getBBox] yMin])}]
  }
}

# KEEP-OUTS
# No standard cell within 10 um of a macro or in a channel; a hard blockage
# covers every channel.
set halo [expr {10.0 * $dbu}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach {gap region} $channels {
  lappend keep_outs $region
  lassign $region x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage covers the channel at x [um $x0] to [um $x1] um"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach region $keep_outs {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in a macro halo or channel"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in macro halos or channels"
}

# UTILIZATION
# Cells and macros over the core. Repair and the clock tree add 7 to 10
# points after placement; above 70% here the block is not expected to route.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 70.0} {
  fail [format "utilization %.1f%% over 70%%" $utilization]
}

# PINS
# West: acquisition and test ports; east: host ports. Signal pins on Metal2
# or Metal3 within the band between the macro rows; supply pins on TopMetal1.
set west_patterns {clk_smp adc_data_i* seq_chip_o clk_core_o rst_core_n scan_*}
set east_patterns {clk_cfg_o rst_cfg_n reg_* rpt_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$side eq ""} {
    fail "port $name belongs to no edge"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "Metal2" && $layer ne "Metal3"} {
      fail "port $name on $layer"
    }
    if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
      fail "port $name is not on the $side edge"
    }
    if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
      fail "port $name lies outside the band"
    }
  }
}

# LAYERS
# Signals on Metal2 to the flow's top routing layer, the grid on Metal1 to
# TopMetal1, nothing on TopMetal2.
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set bottom_signal [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set top_metal1 [$tech findLayer TopMetal1]
if {$bottom_signal eq "NULL" || $top_signal eq "NULL" || [$bottom_signal getRoutingLevel] < 2 || [$top_signal getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
  fail "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leave Metal2 to TopMetal1"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_metal1 getRoutingLevel] || [$layer getName] eq "TopMetal2"} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# SCAN
# Every register a sg13g2_sdfrbp_1 on one of eight chains from scan_in[i] to
# scan_out[i], traced through buffers; scan_en reaches every SCE pin; no
# chain ends on a flop that samples a reset port.
proc through_buffers {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set ends [concat $ends [through_buffers [[$inst findITerm X] getNet]]]
    } else {
      lappend ends [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port $bterm]
    }
  }
  return $ends
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp_* [$master getName]]} {
    lappend flops $inst
    if {[$master getName] ne "sg13g2_sdfrbp_1"} {
      fail "register [$inst getName] is a [$master getName]"
    }
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [port_behind [$sce getNet]] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
  }
}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set last ""
  set length 0
  while {1} {
    set scan_ends {}
    set out_ports {}
    foreach end [through_buffers $net] {
      lassign $end kind object
      if {$kind eq "port" && [string match scan_out* [$object getName]]} {
        lappend out_ports [$object getName]
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        lappend scan_ends $object
      }
    }
    if {[llength $out_ports] > 0} {
      break
    }
    if {[llength $scan_ends] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    set last [[lindex $scan_ends 0] getInst]
    incr length
    if {$length > [llength $flops]} {
      fail "chain $chain loops"
      break
    }
    set net [[$last findITerm Q] getNet]
  }
  if {[llength $out_ports] == 1 && [lindex $out_ports 0] ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on [lindex $out_ports 0]"
  }
  if {$last ne "" && [lsearch -exact {rst_core_n rst_cfg_n} [port_behind [[$last findITerm D] getNet]]] >= 0} {
    fail "chain $chain ends on the synchroniser stage [$last getName]"
  }
  puts "chain $chain: $length flops"
  incr on_chain $length
}
if {$on_chain != [llength $flops]} {
  fail "$on_chain of [llength $flops] registers are on the chains"
}

if {[llength $failures] > 0} {
  utl::error FLW 30 "[llength $failures] floorplan or scan targets missed"
}
puts "floorplan and scan targets held"
