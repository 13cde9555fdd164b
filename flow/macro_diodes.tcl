# MACRO DIODES
# Procs that the global-route stage (flow/global_route.tcl) and the ECO stage
# (flow/eco.tcl) share.
#
# The SRAM views give each pin's antenna areas, so check_antennas judges a net
# into or out of an SRAM by the abstract alone. In the GDS the macro's own wire
# and gates are on the net as well, and a driver or a diode protects a net
# piece only from the metal layer that joins it: with the router's choice of
# layers, a net can break the kit's ratio there while check_antennas passes
# (release 1.2.1's ECO GDS: four net pieces at SRAM inputs, up to 240.9 on
# Metal2 against 200 under u_mem_acc0's B_BIST_ADDR[9], by the antenna-gds
# check of the Makefile). So every
# SRAM input pin has an sg13g2_antennanp beside it, and so has every gate
# that an SRAM output drives; the route then joins each diode to its pin over
# a short run, on the lowest layers.
#
# Each such pin has a diode of its own: the pins and the sg13g2_antennanp
# cells of a net, the diodes of repair_antennas included, are paired nearest
# first, and a pin is served by its diode where their centres lie within
# macro_diode_reach of each other, in Manhattan distance. The SRAMs' pins face
# the logic band across a 10 um halo, so a diode in the first row outside the
# halo lies about 12 um from its pin.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach 40.0
set ::macro_diode_prefix macro_diode_

# The pins that need a diode: every connected input pin of an SRAM, and every
# input pin, on a standard cell, of a net that an SRAM output drives.
proc macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::macro_diode_master} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# Centre of an instance terminal or an instance, in database units.
proc macro_diode_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The pairing of TARGETS with diodes: a dict from each served pin's name to
# {DIODE DISTANCE}, the diode's instance name and the distance in um.
proc macro_diode_pairs {block targets} {
  set dbu [$block getDefUnits]
  set by_net {}
  foreach iterm $targets {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set pairs {}
  set used {}
  dict for {name iterms} $by_net {
    set diodes {}
    foreach load [[[lindex $iterms 0] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::macro_diode_master} {
        lappend diodes [$load getInst]
      }
    }
    set candidates {}
    foreach iterm $iterms {
      lassign [macro_diode_centre $iterm] px py
      foreach diode $diodes {
        lassign [macro_diode_centre $diode] dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        if {$distance <= $::macro_diode_reach} {
          lappend candidates [list $distance [$iterm getName] [$diode getName]]
        }
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance pin diode
      if {![dict exists $pairs $pin] && ![dict exists $used $diode]} {
        dict set pairs $pin [list $diode $distance]
        dict set used $diode 1
      }
    }
  }
  return $pairs
}

# Where a new diode for the pin ITERM starts, in database units: for an SRAM
# pin, straight out from the macro edge that the pin lies on, past the
# halo; for a standard-cell pin, on the cell. The placer then moves it to the
# nearest free sites.
proc macro_diode_start {block iterm} {
  set dbu [$block getDefUnits]
  lassign [macro_diode_centre $iterm] px py
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set box [$inst getBBox]
  set clear [expr {round(12.0 * $dbu)}]
  set height [expr {round(3.78 * $dbu)}]
  if {abs($py - [$box yMin]) <= abs([$box yMax] - $py)} {
    set y [expr {[$box yMin] - $clear - $height}]
  } else {
    set y [expr {[$box yMax] + $clear}]
  }
  return [list [expr {round($px)}] $y]
}

# Brings the design to one diode beside each target pin. The prefix's diodes
# that no longer serve a target (their pin left the net, or the net left the
# SRAM) are removed; each target without a diode gets a new one, named
# PREFIX TAG _N, placed but not yet legal. Returns {ADDED REMOVED}.
proc macro_diodes {block tag} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 180 "no master $::macro_diode_master"
  }
  set targets [macro_diode_targets $block]
  set pairs [macro_diode_pairs $block $targets]
  set used {}
  dict for {pin pair} $pairs {
    dict set used [lindex $pair 0] 1
  }
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::macro_diode_prefix* $name] && ![dict exists $used $name]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set added 0
  foreach iterm $targets {
    if {[dict exists $pairs [$iterm getName]]} {
      continue
    }
    incr added
    set inst [odb::dbInst_create $block $master $::macro_diode_prefix${tag}_$added]
    [$inst findITerm A] connect [$iterm getNet]
    lassign [macro_diode_start $block $iterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 181 "macro diodes ($tag): [llength $targets] pins beside SRAMs, $added diodes added, $removed removed"
  return [list $added $removed]
}

# After legalisation: fails unless every target pin has a diode of its own
# within reach; logs the count and the largest distance.
proc check_macro_diodes {block tag} {
  set targets [macro_diode_targets $block]
  set pairs [macro_diode_pairs $block $targets]
  set worst 0.0
  set worst_pin ""
  set missing {}
  foreach iterm $targets {
    set pin [$iterm getName]
    if {![dict exists $pairs $pin]} {
      lappend missing $pin
    } elseif {[lindex [dict get $pairs $pin] 1] > $worst} {
      set worst [lindex [dict get $pairs $pin] 1]
      set worst_pin $pin
    }
  }
  utl::info FLW 182 [format "macro diodes (%s): %d pins, %d without a diode of their own within %.0f um, farthest %.1f um (%s)" \
    $tag [llength $targets] [llength $missing] $::macro_diode_reach $worst $worst_pin]
  if {[llength $missing] > 0} {
    utl::error FLW 183 "[llength $missing] pins beside SRAMs without a diode within reach: [lrange $missing 0 9]"
  }
}
