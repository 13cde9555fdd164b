set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
# The detailed-route stage reads the global route and writes
# 5_2_clock_route.odb; the ECO route gives its own input and output
# (CLOCK_ROUTE_INPUT, CLOCK_ROUTE_OUTPUT).
set input [expr {[info exists ::env(CLOCK_ROUTE_INPUT)] ? $::env(CLOCK_ROUTE_INPUT) : "$::env(RESULTS_DIR)/5_1_grt.odb"}]
set output [expr {[info exists ::env(CLOCK_ROUTE_OUTPUT)] ? $::env(CLOCK_ROUTE_OUTPUT) : "$::env(RESULTS_DIR)/5_2_clock_route.odb"}]
read_db $input
if {![grt::have_routes]} {
  utl::error FLW 60 "the database holds no global route"
}
set block [ord::get_db_block]

# ECO ROUTE
# After the ECO rounds, which took the wires off the nets that they changed:
# where no net lacks its wire, the route stands and the database passes
# through; otherwise every wire goes, and the clock nets are routed first
# again, as in the detailed-route stage. Keeping the clock nets' old wire and
# routing the signals around it failed in trials on this release's trial
# build: the router stopped on wire that it read back as diagonal pieces at
# off-grid pins (DRT-1010 on sram_clock_4, then clk_cfg_o), and with those
# nets routed again it started from 26,904 violations and had 20,256 after
# its second iteration, against 7,741 and 1,321 for a route of every net.
set unrouted 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr wired
  }
}
if {$unrouted == 0} {
  utl::info FLW 165 "every net has its wire: the route stands"
  write_db $output
  exit
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The pin access points that the earlier routes stored go too: with them in
# the database the router crashed while writing its result back (signal 11
# in dbITerm::setAccessPoint, from updateDbAccessPoints, twice on the trial
# build's ECO database); without them it computes them anew, as it does on
# the global route's database.
set access_points 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} {
          $mpin clearPinAccess $index
          incr access_points
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach point [$bpin getAccessPoints] {
      odb::dbAccessPoint_destroy $point
      incr access_points
    }
  }
}
utl::info FLW 166 "$unrouted nets without wire: the wire of the other $wired goes with $access_points stored pin accesses, and the clock nets are routed first"

# CLOCK NETS FIRST, ON THE CLOCK LAYERS
# The detailed router takes one layer range for every net that it routes
# (set_routing_layers -signal; it does not read the clock range). Routed
# together with the signals from the global route's guides, the clock nets
# kept 20.4 mm of their 208.0 mm of wire on Metal2 and Metal3 (90.2% on
# Metal4 and Metal5; 5_2_route.odb of the release build, flow/clock_layers.py).
# Of the leaf nets' 17.9 mm there (pin access included), 15.8 mm lay in
# pieces of wire that join two or more clock pins below Metal4, 11.9 mm of
# it in pieces longer than 15 um, and 2.1 mm in pieces that take one pin up
# to Metal4 (flow/clock_low_wire.py): the router joins neighbouring sinks on
# Metal2 and Metal3, where the guides of their pins' routing cells (one cell,
# 7.2 um, on Metal1 to Metal4) lie side by side. Smaller guides would need a
# finer cell grid (not tried), and the router has no layer range per net.
# So the clock nets are routed first, on their own, in the clock range: the
# router may then only stack vias from each pin up to Metal4. The signal nets
# are held out of this run: their guides are put aside and they are marked
# special, which the router leaves alone (their pins still block); both are
# given back before the database is written, and flow/detail_route.tcl routes
# the signals around the clock wire in a run of its own (the router keeps the
# net types that it read in its first run, so the second run needs a new
# session).
# The SRAM clock nets stay with the signals: the macros' A_CLK pins lie on
# Metal2, and a via stack on them ran into the macro's own shapes, 30 shorts
# on Metal3 and Metal4 that the router could not remove (3 at each of the 10
# pins after 8 iterations; a run without that limit still had 31 violations
# after 46; clock-first runs on 5_1_grt.odb of the release build).
proc macro_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return 1
    }
  }
  return 0
}
set clock_nets 0
set held {}
set held_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![macro_clock_net $net]} {
    incr clock_nets
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  incr held_guides [llength $guides]
  lappend held [list $net $guides]
  $net clearGuides
  $net setSpecial
}
utl::info FLW 160 "clock-first route: $clock_nets clock nets on\
 $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER); [llength $held] other nets held with $held_guides guides"

set_routing_layers -signal $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $output]]_drc.rpt -verbose 1

# The held nets back as they were.
set restored 0
foreach entry $held {
  lassign $entry net guides
  $net clearSpecial
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
    incr restored
  }
}
if {$restored != $held_guides} {
  utl::error FLW 161 "$restored guides given back of $held_guides held"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db $output
