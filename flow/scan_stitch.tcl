# SCAN STITCHES
# Procs for the place stage (flow/place.tcl) and the routed report
# (flow/functional_paths.tcl). The scan flops are every instance with a scan
# data pin (SCD), found by query, so that any scan cell the database holds,
# spare flops among them, joins the chains.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

# The cells that a stitch may pass through between two scan flops: the
# buffers and delay cells that repair inserts, and inverters.
proc stitch_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$inst getMaster] getName]]
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_centre {bterm} {
  return [pin_centre [[lindex [$bterm getBPins] 0] getBBox]]
}

# The first stage of a reset synchroniser: a flop whose D is rst_core_n or
# rst_cfg_n, through buffers only. Both are asynchronous, and no chain ends
# on such a flop.
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc is_first_stage {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact {rst_core_n rst_cfg_n} [port_behind [$d getNet]]] >= 0}]
}

# CHAIN ENDS
# The instance terminals on NET other than antenna diodes' (repair_antennas
# and flow/macro_diodes.tcl put sg13g2_antennanp cells on nets, the scan
# ports' nets among them): a diode is no load of a stitch.
proc stitch_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
# The net that chain K starts from: the output of the scan_in[K] port buffer
# where there is one, else the port's own net. The pin that chain K ends on:
# the input of the scan_out[K] port buffer, else the port itself.
proc chain_head {k} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 70 "scan_in\[$k\] is missing or unconnected"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [stitch_iterms $net]] == 1} {
      return [list [[$inst findITerm X] getNet] $inst]
    }
  }
  return [list $net ""]
}
proc chain_tail {k} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 71 "scan_out\[$k\] is missing or unconnected"
  }
  set driver [[$bterm getNet] getFirstDriverInst]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [stitch_iterms [$bterm getNet]]] == 1} {
    return [list [$driver findITerm A] $driver]
  }
  return [list $bterm ""]
}

# RE-STITCH
# Every scan data pin and every chain end comes off its net; the buffers
# that then drive nothing (those that repair put on the old stitches) are
# removed, the port buffers kept. flow/scan_order.py gives the new order
# from the placement, and each chain is connected from its scan_in net
# through each flop's SCD and Q to its scan_out pin. Returns the number of
# buffers removed.
proc restitch_scan_chains {work_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops [scan_flops]
  set keep {}
  set heads {}
  set tails {}
  for {set k 0} {$k < 8} {incr k} {
    lassign [chain_head $k] net buffer
    lappend heads $net
    lappend keep $buffer
    lassign [chain_tail $k] pin buffer
    lappend tails $pin
    lappend keep $buffer
  }
  set loose {}
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      lappend loose [$scd getNet]
      $scd disconnect
    }
  }
  foreach pin $tails {
    if {[$pin getNet] ne "NULL"} {
      lappend loose [$pin getNet]
      $pin disconnect
    }
  }
  # Buffers left driving nothing, back towards the flops.
  set removed 0
  while {[llength $loose] > 0} {
    set next {}
    foreach net [lsort -unique $loose] {
      if {[$net getBTermCount] > 0} {
        continue
      }
      set loads 0
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "NULL" || ![stitch_cell $driver] || [lsearch -exact $keep $driver] >= 0} {
        continue
      }
      set input [[$driver getFirstInput] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set loose $next
  }

  # The order.
  set handle [open $work_file w]
  set core [$block getCoreArea]
  puts $handle "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]\
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    puts $handle "obstacle [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  for {set k 0} {$k < 8} {incr k} {
    foreach {kind port} [list in "scan_in\[$k\]" out "scan_out\[$k\]"] {
      lassign [port_centre [$block findBTerm $port]] x y
      puts $handle "$kind $k [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
  }
  foreach inst $flops {
    lassign [pin_centre [$inst getBBox]] x y
    puts $handle "flop [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [is_first_stage $inst]"
  }
  close $handle
  set order_file [file rootname $work_file].order
  if {[catch {exec python3 $::env(FLOW_DIR)/scan_order.py $work_file $order_file} message]} {
    utl::error FLW 72 "scan order failed: $message"
  }
  utl::info FLW 73 $message

  # The stitches.
  set chain_of {}
  set handle [open $order_file]
  set count 0
  set previous [lrepeat 8 ""]
  while {[gets $handle line] >= 0} {
    lassign [split $line] k name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      utl::error FLW 74 "scan order names $name, which is no scan flop"
    }
    set from [lindex $previous $k]
    if {$from eq ""} {
      set from [lindex $heads $k]
    }
    [$inst findITerm SCD] connect $from
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block scan_q_$count]
      $q connect $net
    }
    lset previous $k [$q getNet]
    incr count
  }
  close $handle
  if {$count != [llength $flops]} {
    utl::error FLW 75 "scan order holds $count flops, the database [llength $flops]"
  }
  for {set k 0} {$k < 8} {incr k} {
    if {[lindex $previous $k] eq ""} {
      utl::error FLW 76 "scan chain $k is empty"
    }
    [lindex $tails $k] connect [lindex $previous $k]
  }
  return $removed
}

# SPANS
# Each stitch from the previous scan flop's output pin, or the scan_in pin,
# to the scan data pin, or from the last flop to the scan_out pin, traced
# through the buffers, delay cells and inverters on it: the Manhattan
# distance between its two ends in um, and the routed length in um of those
# of its nets that have wires and carry the stitch alone (-1 where there is
# none: a flop output that also drives functional loads is left out, as its
# wire serves both). Returns {span wire from to} per stitch, in scan-flop name order and
# then scan_out[0..7].
proc stitch_source {net} {
  set nets {}
  while 1 {
    lappend nets $net
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list $bterm $nets]
        }
      }
      return [list "" $nets]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list $driver $nets]
    }
    if {![stitch_cell $inst]} {
      return [list $driver $nets]
    }
    set net [[$inst getFirstInput] getNet]
    if {$net eq "NULL"} {
      return [list "" $nets]
    }
  }
}
# The nets of a stitch that have wires and carry it alone.
proc stitch_own_nets {nets} {
  set own {}
  foreach net $nets {
    if {[$net getWire] ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 2} {
      lappend own $net
    }
  }
  return $own
}
# The routed length in um of each of the nets, by report_wire_length.
proc routed_lengths {nets} {
  set lengths [dict create]
  if {[llength $nets] == 0} {
    return $lengths
  }
  set names [lsort -unique [lmap net $nets {$net getName}]]
  close [file tempfile path .csv]
  # report_wire_length -detailed_route for each net, without its name lookup.
  grt::create_wl_report_file $path 0
  suppress_message GRT 240
  foreach net [lsort -unique $nets] {
    grt::report_net_wire_length $net 0 1 0 $path
  }
  unsuppress_message GRT 240
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] eq "drt:"} {
      dict set lengths [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
  file delete $path
  foreach name $names {
    if {![dict exists $lengths $name] || ![string is double -strict [dict get $lengths $name]]} {
      utl::error FLW 82 "no routed length for stitch net $name"
    }
  }
  return $lengths
}
proc scan_stitch_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set stitches {}
  set ends {}
  foreach inst [scan_flops] {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] eq "NULL"} {
      utl::error FLW 77 "scan data pin [$inst getName]/SCD is unconnected"
    }
    lappend ends [list $scd [$inst getName]/SCD]
  }
  for {set k 0} {$k < 8} {incr k} {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 78 "scan_out\[$k\] is missing or unconnected"
    }
    lappend ends [list $bterm "scan_out\[$k\]"]
  }
  foreach end $ends {
    lassign $end term name
    lassign [stitch_source [$term getNet]] source nets
    if {$source eq ""} {
      utl::error FLW 79 "$name: no scan flop or scan_in port behind it"
    }
    if {[string match *BTerm* $source]} {
      set from [$source getName]
      if {![string match scan_in* $from]} {
        utl::error FLW 80 "$name is reached from port $from, not a scan_in port"
      }
      set from_xy [port_centre $source]
    } else {
      set from [[$source getInst] getName]/[[$source getMTerm] getName]
      if {[[$source getInst] findITerm SCD] eq "NULL"} {
        utl::error FLW 81 "$name is reached from $from, which is neither a scan flop nor a buffer"
      }
      set from_xy [pin_centre [$source getBBox]]
    }
    if {[string match *BTerm* $term]} {
      set to_xy [port_centre $term]
    } else {
      set to_xy [pin_centre [$term getBBox]]
    }
    set span [expr {(abs([lindex $from_xy 0] - [lindex $to_xy 0]) + abs([lindex $from_xy 1] - [lindex $to_xy 1])) / $dbu}]
    lappend stitches [list $span [stitch_own_nets $nets] $from $name]
  }
  set lengths [routed_lengths [concat {*}[lmap stitch $stitches {lindex $stitch 1}]]]
  set result {}
  foreach stitch $stitches {
    lassign $stitch span own from name
    set wire -1
    if {[llength $own] > 0} {
      set wire 0.0
      foreach net $own {
        set wire [expr {$wire + [dict get $lengths [$net getName]]}]
      }
    }
    lappend result [list $span $wire $from $name]
  }
  return $result
}

# A summary line of the spans: count, total, over 200, 300 and 400 um, longest.
proc stitch_summary {stitches} {
  set spans [lmap stitch $stitches {lindex $stitch 0}]
  set over {}
  foreach limit {200 300 400} {
    set count 0
    foreach span $spans {
      if {$span > $limit} {
        incr count
      }
    }
    lappend over "over $limit um $count"
  }
  set longest [lindex [lsort -real -decreasing -index 0 $stitches] 0]
  return "[llength $stitches] scan stitches, total [format %.0f [tcl::mathop::+ {*}$spans]] um, [join $over {, }],\
    longest [format %.1f [lindex $longest 0]] um from [lindex $longest 2] to [lindex $longest 3]"
}
