# LEAF CLOCK NETS ON THE CLOCK LAYERS
# Sourced by flow/global_route.tcl and flow/detail_route.tcl after
# flow/libraries.tcl and read_db.
#
# The router gives the clock range of set_routing_layers only to non-leaf
# clock nets, those that drive buffers and inverters; a leaf net, with a
# clock pin of a register, clock gate or SRAM among its loads, takes the
# signal range, and a full route put 92% of the leaf nets' runs on Metal2 and
# Metal3 (clock-layer record). OpenROAD 26Q2 has no layer range of its own
# for a net: set_routing_layers sets the two ranges, a non-default rule
# (create_ndr) sets width, spacing and vias only. So after each full route,
# an incremental route takes every leaf clock net again with the signal
# range raised to the clock range, with the congestion of every other net
# in place. The incremental route reroutes a net only when its pins move to
# other routing cells, so each leaf net's driver moves 30 um (four routing
# cells) towards the core's centre line in one incremental route and back in a second; the second
# route is the one kept, and every driver ends where it stood, with its
# placement status. The drivers' other nets are routed again too: their
# inputs, non-leaf clock nets that take the clock range in any case, and the
# enable inputs of the clock gates that drive a leaf net, which end on the
# clock range as well. In a detailed-routed database the incremental route
# takes the wires off the nets that it routes again; the detailed router
# routes them anew.
set leaf_move_um 30.0
proc leaf_clock_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}
# Leaf clock nets with a guide box longer than one routing cell on a layer
# below the clock range.
proc leaf_nets_below_clock_range {leaves} {
  set below_layers {}
  set tech [ord::get_db_tech]
  set clock_min [[$tech findLayer $::env(MIN_CLOCK_ROUTING_LAYER)] getRoutingLevel]
  set count 0
  foreach net $leaves {
    set cell 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set size [expr {min([$box dx], [$box dy])}]
      if {$cell == 0 || $size < $cell} {
        set cell $size
      }
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > $cell && [[$guide getLayer] getRoutingLevel] < $clock_min} {
        incr count
        break
      }
    }
  }
  return $count
}
proc route_leaf_clock_nets {tag} {
  global leaf_move_um
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set clock_layers $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set centre_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set leaves [leaf_clock_nets]
  if {[llength $leaves] == 0} {
    utl::error FLW 130 "no leaf clock nets"
  }
  set drivers {}
  set masters {}
  foreach net $leaves {
    set inst [$net getFirstDriverInst]
    if {$inst eq "NULL"} {
      utl::error FLW 131 "leaf clock net [$net getName] has no driving instance"
    }
    if {![dict exists $drivers [$inst getName]]} {
      dict set drivers [$inst getName] [list $inst [$inst getLocation] [$inst getPlacementStatus]]
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set before [leaf_nets_below_clock_range $leaves]
  if {$before == 0} {
    utl::info FLW 134 "$tag: no leaf clock net has a run below $::env(MIN_CLOCK_ROUTING_LAYER)"
    return
  }
  set step [expr {round($leaf_move_um * $dbu)}]
  foreach move {away back} {
    global_route -start_incremental
    set_routing_layers -signal $clock_layers -clock $clock_layers
    dict for {name entry} $drivers {
      lassign $entry inst location status
      lassign $location x y
      if {$move eq "away"} {
        set x [expr {$x < $centre_x ? $x + $step : $x - $step}]
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    global_route -end_incremental -verbose
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  set after [leaf_nets_below_clock_range $leaves]
  utl::info FLW 132 "$tag: [llength $leaves] leaf clock nets from [dict size $drivers] drivers ($masters);\
 with a run below $::env(MIN_CLOCK_ROUTING_LAYER): $before after the full route, $after after the leaf route"
}
