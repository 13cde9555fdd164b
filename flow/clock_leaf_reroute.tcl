# Generates the incremental-route figures of runs/clock_layers.rst (section
# "Fix for the next implementation release", item 3). A trial on a copy in
# memory; it writes no file. It routes the tree database globally with the
# flow's layer settings, counts the clock nets whose guides run on Metal2 or
# Metal3, then opens an incremental route, raises the signal range to
# Metal4-Metal5, changes every leaf clock net (CHANGE=move: its driver moves
# one site east; CHANGE=reconnect: one of its clock pins is disconnected and
# connected again), closes the incremental route and counts again.
# Run: RESULTS_DIR=... FLOW_DIR=flow FLOW_HOME=... CHANGE=move \
#   openroad -no_init -threads 2 -exit flow/clock_leaf_reroute.tcl
set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set change $::env(CHANGE)
if {$change ni {move reconnect}} {
  utl::error FLW 120 "CHANGE is $change, not move or reconnect"
}

# A leaf clock net has a clock pin of a register, clock gate or macro among
# its loads; the others are non-leaf.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      return 1
    }
  }
  return 0
}
proc clock_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}
# Guide boxes longer than one 7.2 um cell on Metal2 or Metal3.
proc low_runs {tag} {
  set counts {leaf 0 leaf_low 0 non-leaf 0 non-leaf_low 0}
  foreach net [clock_nets] {
    set class [expr {[is_leaf $net] ? "leaf" : "non-leaf"}]
    set low 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > 7200 && [[$guide getLayer] getName] in {Metal2 Metal3}} {
        set low 1
      }
    }
    dict incr counts $class
    dict incr counts ${class}_low $low
  }
  if {[dict get $counts leaf] == 0} {
    utl::error FLW 121 "no leaf clock nets"
  }
  utl::info FLW 122 "$tag: leaf clock nets with a Metal2/Metal3 run [dict get $counts leaf_low] of [dict get $counts leaf],\
 non-leaf [dict get $counts non-leaf_low] of [dict get $counts non-leaf]"
}
proc guide_table {} {
  set table {}
  foreach net [clock_nets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set table [$net getName] [lsort $boxes]
  }
  return $table
}

# FULL ROUTE, AS flow/global_route.tcl DOES IT FIRST
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -verbose
low_runs "full route, clock range Metal4-Metal5"
set before [guide_table]

# INCREMENTAL ROUTE WITH THE SIGNAL RANGE RAISED
global_route -start_incremental
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set changed 0
foreach net [clock_nets] {
  if {![is_leaf $net]} {
    continue
  }
  if {$change eq "move"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      continue
    }
    $driver setPlacementStatus PLACED
    set location [$driver getLocation]
    $driver setLocation [expr {[lindex $location 0] + 480}] [lindex $location 1]
    incr changed
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} {
        $iterm disconnect
        $iterm connect $net
        incr changed
        break
      }
    }
  }
}
utl::info FLW 123 "$change: $changed leaf clock nets changed"
global_route -end_incremental -verbose
set after [guide_table]
set different 0
dict for {name boxes} $after {
  if {[dict get $before $name] ne $boxes} {
    incr different
  }
}
utl::info FLW 124 "clock nets whose guides changed in the incremental route: $different"
low_runs "incremental route, signal range Metal4-Metal5"
