# PARASITICS
# Wire estimates and extraction for the stages from the clock tree on. The
# stage sources flow/libraries.tcl first, which sets platform_dir.

# ESTIMATES
# The platform's per-layer values for placement and global-route estimates.
# Clock nets route on the layers from MIN_CLOCK_ROUTING_LAYER to
# MAX_ROUTING_LAYER (Metal4 and Metal5, a quarter of Metal2's resistance), and
# their estimates take those layers' values.
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layers [list $::env(MIN_CLOCK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
}

# VIA RESISTANCE
# The platform's estimate values, which every database carries from the
# floorplan on, give each via a tenth of the resistance that the kit's
# technology LEF gives it. Extraction takes the LEF's value for each cut layer,
# as sign-off's extraction does.
proc set_kit_via_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set restored 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer eq "NULL"} {
        utl::error FLW 90 "cut layer $layer of the technology LEF is not in the database"
      }
      $db_layer setResistance $ohms
      incr restored
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {$restored == 0} {
    utl::error FLW 91 "no cut layer resistance found in the technology LEF"
  }
  return $restored
}

# EXTRACTION
# OpenRCX with the platform's rules, the kit's via resistance and the
# capacitance of each corner: the rules are nominal, and sign-off takes their
# capacitance times 1.12 at the slow corner and 0.88 at the fast one. The SPEF
# is written to SPEF and read back for CORNER. On the same database the
# timing then equals sign-off's (runs/correlation.rst).
proc extract_corner {corner spef} {
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $spef
  read_spef -corner $corner $spef
}

# EXTRACTION WITH CALIBRATED ESTIMATES
# For a database whose changed nets have no wires (an ECO round): the routed
# nets are extracted as above, and the nets without wires, and every net that
# repair changes later, are estimated by placement with the signal wire
# capacitance per micron scaled so that, over the routed signal nets, the
# estimates' wire capacitance equals the extracted one at this corner. The
# platform's value, uncalibrated, gave a flop output 126 fF where extraction
# gave 78 fF at the fast corner, and a hold repair that the route undid.
# Returns the scale factor.
proc extract_with_calibrated_estimates {corner spef} {
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set routed {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [sta::find_net [$net getName]]
    } else {
      lappend routed [sta::find_net [$net getName]]
    }
  }
  set estimated 0.0
  foreach net $routed {
    set estimated [expr {$estimated + [$net wire_capacitance $scene max]}]
  }
  extract_corner $corner $spef
  set extracted 0.0
  foreach net $routed {
    set extracted [expr {$extracted + [$net wire_capacitance $scene max]}]
  }
  if {$estimated <= 0.0 || $extracted <= 0.0} {
    utl::error FLW 92 "no wire capacitance to calibrate the estimates on"
  }
  set scale [expr {$extracted / $estimated}]
  # est:: gives ohm and farad per metre; set_wire_rc takes kilohm and
  # picofarad per micron.
  set resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $scale}]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  foreach net $unrouted {
    est::estimate_parasitic_net $net
  }
  utl::info FLW 93 [format "signal wire estimates scaled by %.3f to the extraction at the %s corner; %d nets without wires estimated" \
    $scale $corner [llength $unrouted]]
  return $scale
}
