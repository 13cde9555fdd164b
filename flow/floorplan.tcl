set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design hinterland_lwr
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# OUTLINE
# The die is DIE_WIDTH x DIE_HEIGHT from the flow settings, the outline at
# RTL freeze. The floorplanner snaps the 10 um margin to the site grid and to
# whole rows: for 2,383.20 x 1,591.38 um the core runs from (10.08, 11.34) to
# (2373.12, 1580.04), 415 rows of 3.78 um.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# TRACKS
# The cells' pins lie on a 0.48 um grid across and 0.42 um along the rows,
# and the core origin is on both grids, so every routing layer up to Metal5
# carries both pitches from the die origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SYNTHESIS BUFFERS AND TIES
# Only the buffers that ABC added go: they carry its numbered names.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {(^|/)_[0-9]+_$} [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}
puts "removed [llength $abc_buffers] synthesis buffers"
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# MACROS
# Eight SRAMs in two rows, flush with the north and south core edges, west to
# east in the order of the data flow (specification, Floorplan): the
# accumulator banks at the west, next to capture; the correlator's transform
# memories XFA and XFB one above the other, so that the correlator lies
# between them; PERM and CORR at the correlator-deconvolver boundary; the
# deconvolver's estimate memories at the east, next to the report. North
# ACC0, XFA, PERM, EST0; south ACC1, XFB, CORR, EST1: each row holds one
# accumulator bank, one transform memory and two 1024 x 32 SRAMs, 2,303.25 um
# of macro, and the widths allow no other split. The logic band between the
# rows holds no macro, so that no route across it has to pass between two.
# An SRAM has all its pins on the lower edge of its outline, so the north row
# stands in R0 and the south row in MX, both with pins towards the logic
# band. The three channels of a row share the width that the macros leave,
# 19.6 to 20.2 um each on the site grid: the two macros' halos, blocked for
# cells, with no grid of their own (TopMetal1 straps cross the whole block,
# and each SRAM's grid reaches its own pins). Each macro stands on the site
# grid in x and flush with the core edge in y; the macro heights are no
# multiple of the 3.78 um row.
set north_row {u_mem_acc0 u_mem_xfa u_mem_perm u_mem_est0}
set south_row {u_mem_acc1 u_mem_xfb u_mem_corr u_mem_est1}
set macro_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_mem_[a-z0-9]+)/} [$inst getName] -> wrapper]} {
    dict set macro_of $wrapper $inst
  }
}
foreach wrapper [concat $north_row $south_row] {
  if {![dict exists $macro_of $wrapper]} {
    utl::error FLW 1 "no SRAM macro under $wrapper"
  }
}
if {[dict size $macro_of] != 8} {
  utl::error FLW 2 "expected 8 SRAM macros, found [dict size $macro_of]"
}
# A channel must hold at least the halo of one macro (10 um, KEEP-OUTS).
set min_channel 10.0
foreach row [list $north_row $south_row] {
  set total 0.0
  foreach wrapper $row {
    set total [expr {$total + [[[dict get $macro_of $wrapper] getMaster] getWidth] / double($dbu)}]
  }
  set channel [expr {($core_x1 - $core_x0 - $total) / ([llength $row] - 1)}]
  if {$channel < $min_channel} {
    utl::error FLW 9 [format "core %.2f um wide leaves channels of %.2f um between %s" \
      [expr {$core_x1 - $core_x0}] $channel $row]
  }
}

proc place_macro_row {wrappers orientation edge} {
  global macro_of core_x0 core_x1 core_y0 core_y1 site_width dbu
  set total 0.0
  foreach wrapper $wrappers {
    set total [expr {$total + [[[dict get $macro_of $wrapper] getMaster] getWidth] / double($dbu)}]
  }
  set channel [expr {($core_x1 - $core_x0 - $total) / ([llength $wrappers] - 1)}]
  set left 0.0
  foreach wrapper $wrappers {
    set inst [dict get $macro_of $wrapper]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_x0 + floor(($left + 1e-6) / $site_width) * $site_width}]
    if {$edge eq "north"} {
      set y [expr {$core_y1 - $height}]
    } else {
      set y $core_y0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set left [expr {$left + $width + $channel}]
  }
}
place_macro_row $north_row R0 north
place_macro_row $south_row MX south

# BAND
# The logic band lies between the deepest macro of each row.
set band_y0 $core_y0
set band_y1 $core_y1
foreach wrapper $south_row {
  set band_y0 [expr {max($band_y0, [[[dict get $macro_of $wrapper] getBBox] yMax] / double($dbu))}]
}
foreach wrapper $north_row {
  set band_y1 [expr {min($band_y1, [[[dict get $macro_of $wrapper] getBBox] yMin] / double($dbu))}]
}
set band_centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set band_centre_y [expr {($band_y0 + $band_y1) / 2.0}]
puts [format "band %.2f to %.2f um, centre (%.2f, %.2f)" $band_y0 $band_y1 $band_centre_x $band_centre_y]
foreach wrapper [concat $north_row $south_row] {
  set box [[dict get $macro_of $wrapper] getBBox]
  puts [format "%-11s x %8.2f to %8.2f, y %8.2f to %8.2f um" $wrapper \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# KEEP-OUTS
# A hard blockage covers each macro and its halo, and each channel between
# two macros of a row down to the band edge of the deeper one, so that the
# channels carry only the power grid. The halo leaves room to reach the SRAM
# pins. Rows leave every blockage, so that none runs under a macro or through
# a channel.
set halo 10.0
proc block_out {x0 y0 x1 y1} {
  global block dbu core_x0 core_y0 core_x1 core_y1
  set x0 [expr {round(max($x0, $core_x0) * $dbu)}]
  set y0 [expr {round(max($y0, $core_y0) * $dbu)}]
  set x1 [expr {round(min($x1, $core_x1) * $dbu)}]
  set y1 [expr {round(min($y1, $core_y1) * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set west_sites [expr {max(0, ($x0 - $row_x) / $pitch)}]
    set east_x [expr {$row_x + max(0, ($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
foreach wrapper [dict keys $macro_of] {
  set box [[dict get $macro_of $wrapper] getBBox]
  block_out [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
}
foreach row [list $north_row $south_row] {
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[dict get $macro_of [lindex $row [expr {$i - 1}]]] getBBox]
    set east [[dict get $macro_of [lindex $row $i]] getBBox]
    if {$row eq $north_row} {
      block_out [expr {[$west xMax] / double($dbu)}] [expr {min([$west yMin], [$east yMin]) / double($dbu) - $halo}] \
        [expr {[$east xMin] / double($dbu)}] $core_y1
    } else {
      block_out [expr {[$west xMax] / double($dbu)}] $core_y0 \
        [expr {[$east xMin] / double($dbu)}] [expr {max([$west yMax], [$east yMax]) / double($dbu) + $halo}]
    }
  }
}

# PINS
# Acquisition and test ports on the west edge, host ports on the east edge,
# listed south to north and spread evenly over the band between the macro
# halos, on Metal3 tracks. clk_smp sits on the centre line, 17 pins either
# side, where its trunk runs to the clock root.
proc bus {pattern} {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 3 "no port matches $pattern"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set west_pins [concat [bus scan_out*] [bus scan_en] [bus scan_mode] [bus scan_clk] \
  [lrange [bus adc_data_i*] 0 5] [bus clk_smp] [lrange [bus adc_data_i*] 6 end] \
  [bus seq_chip_o] [bus clk_core_o] [bus rst_core_n] [bus scan_in*]]
set east_pins [concat [bus rpt_valid_o] [bus rpt_ready_i] [bus rpt_data_o*] [bus rpt_last_o] [bus rpt_abort_o] \
  [bus clk_cfg_o] [bus rst_cfg_n] \
  [bus reg_req_i] [bus reg_we_i] [bus reg_addr_i*] [bus reg_wdata_i*] [bus reg_ack_o] [bus reg_err_o] [bus reg_rdata_o*]]
set all_pins [concat $west_pins $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $all_pins [$bterm getName]] < 0} {
    utl::error FLW 4 "port [$bterm getName] has no edge"
  }
}
set track 0.42
proc place_edge {pins x y0 y1} {
  global track
  set step [expr {($y1 - $y0) / [llength $pins]}]
  set y [expr {$y0 + $step / 2.0}]
  foreach pin $pins {
    set y_track [expr {round($y / $track) * $track}]
    place_pin -pin_name $pin -layer Metal3 -location [list $x $y_track] -pin_size {0.72 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
set pin_y0 [expr {$band_y0 + $halo}]
set pin_y1 [expr {$band_y1 - $halo}]
place_edge $west_pins 0 $pin_y0 $pin_y1
place_edge $east_pins $die_width $pin_y0 $pin_y1

# CLOCK ROOT
# The scan clock mux and the three dividing gates stand at the band centre,
# where the trees for clk_smp, clk_core and clk_cfg start together. The
# buffer that drives each forwarded clock stands beside its port.
source $::env(FLOW_DIR)/fixed_cells.tcl
set dividers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 3} {
  utl::error FLW 6 "expected 3 dividing clock gates in u_clocks, found [llength $dividers]"
}
set mux [[[[lindex $dividers 0] findITerm CLK] getNet] getFirstDriverInst]
set x $band_centre_x
foreach inst [concat [list $mux] $dividers] {
  set x [fix_cell $inst $x $band_centre_y]
}

# GATE BLOCK
# Every other clock gate, the unit gates and the register-bank gates alike, takes its domain's
# root clock and stands in a block of rows north of the dividing gates, centred on the band
# centre: every gated tree then starts within about 100 um of the root, and no gate hangs below
# another (doc/spec.rst, Clocks). Eight gates a row, in name order; each leaves room east of it
# for the sg13g2_buf_16 that the tree stage gives it as driver, and a placement blockage over that
# room keeps it empty until then.
set block_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![regexp {^u_clocks/} [$inst getName]]} {
    lappend block_gates $inst
  }
}
set block_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $block_gates]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set pair_width [expr {([$gate_master getWidth] + [$driver_master getWidth]) / double($dbu)}]
set gates_per_row 8
set block_x0 [expr {$band_centre_x - $gates_per_row * $pair_width / 2.0}]
set root_row_y [expr {[lindex [[lindex $dividers 0] getLocation] 1] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set index 0
foreach inst $block_gates {
  set column [expr {$index % $gates_per_row}]
  set gate_row [expr {$index / $gates_per_row + 1}]
  set gate_x1 [fix_cell $inst [expr {$block_x0 + $column * $pair_width}] [expr {$root_row_y + ($gate_row + 0.5) * $row_height}]]
  set box [$inst getBBox]
  set driver_x1 [expr {$gate_x1 + [$driver_master getWidth] / double($dbu)}]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {round($driver_x1 * $dbu)}] [$box yMax]
  lappend fixed_spans [list [$box yMin] $gate_x1 $driver_x1 "driver of [$inst getName]"]
  incr index
}
utl::info FLW 11 [format "%d unit and bank clock gates in %d rows north of the root, from x = %.2f um" \
  [llength $block_gates] [expr {([llength $block_gates] + $gates_per_row - 1) / $gates_per_row}] $block_x0]

foreach port {clk_core_o clk_cfg_o} {
  set bterm [$block findBTerm $port]
  set driver [[$bterm getNet] getFirstDriverInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box xMin] == 0} {
    fix_cell $driver $core_x0 $pin_y
  } else {
    fix_cell $driver [expr {$core_x1 - [[$driver getMaster] getWidth] / double($dbu)}] $pin_y
  }
  utl::info FLW 8 "[$driver getName] drives $port"
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
