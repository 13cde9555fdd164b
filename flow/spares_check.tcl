# SPARE CELLS CHECK
# Holds a later database (CHECK_DB) to the spare cells that the spares stage
# listed (SPARES_LIST), prints the first 20 faults and fails if it finds
# any:
# - a spare cell missing, of another master, moved, turned or not FIRM;
# - an input without a net;
# - a tie net that drives anything but spare inputs of its own cluster, or
#   more than 8 inputs;
# - a gate output, or a flop's Q_N, that drives anything;
# - a flop whose clock pin is not on the tree of the clock it was hung on
#   (the net it was put on, or a net of the tree that the net's driver
#   feeds, through buffers and the clock gates' drivers);
# - a flop whose scan enable is not scan_en, whose Q shares its net with
#   another driver or drives anything but one scan data input or scan_out
#   port, or that is on no chain from a scan_in port to a scan_out port,
#   all through buffers and the delay cells of hold repair.
# It reports how many spare flops each chain holds.
set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  if {[llength $faults] <= 20} {
    puts "FAULT $text"
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
# Buffers and the delay cells of hold repair (pins A and X both).
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]}]
}
# The net before the buffers that drive NET.
proc source_net {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
# The loads of NET past buffers: input ITerms of other cells and BTerms.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      set loads [concat $loads [loads_through_buffers [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

if {![file exists $::env(SPARES_LIST)]} {
  utl::error FLW 100 "no spare list $::env(SPARES_LIST)"
}
set listed {}
set handle [open $::env(SPARES_LIST)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 101 "unparsed line in $::env(SPARES_LIST): $line"
  }
  lappend listed $line
}
close $handle
if {[llength $listed] == 0} {
  utl::error FLW 102 "$::env(SPARES_LIST) lists no spare cells"
}

# The clock nets of each listed clock: the net itself and every net that
# its tree reaches through buffers, clock gates and their drivers.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out "NULL"
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      }
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}
set trees {}

set flops {}
set tie_nets {}
foreach entry $listed {
  lassign $entry name master x y orient clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name is [[$inst getMaster] getName], listed as $master"
  }
  lassign [$inst getLocation] ix iy
  if {abs([um $ix] - $x) > 1e-3 || abs([um $iy] - $y) > 1e-3 || [$inst getOrient] ne $orient} {
    fault [format "%s at (%.3f, %.3f) %s, listed at (%.3f, %.3f) %s" $name [um $ix] [um $iy] [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault "$name is [$inst getPlacementStatus], not FIRM"
  }
  regexp {^(spare_r[0-9]+_c[0-9]+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fault "$name/$pin has no net"
      }
      continue
    }
    # Outputs.
    if {$net eq "NULL"} {
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      dict set tie_nets [$net getName] [list $net $cluster]
      continue
    }
    if {$master eq "sg13g2_sdfrbp_1" && $pin eq "Q"} {
      continue
    }
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      fault "$name/$pin drives [expr {[$net getITermCount] - 1}] pins and [$net getBTermCount] ports"
    }
  }
  if {$master eq "sg13g2_sdfrbp_1"} {
    lappend flops $name
    set clk_net [[$inst findITerm CLK] getNet]
    if {$clk_net ne "NULL"} {
      if {![dict exists $trees $clock]} {
        set root [$block findNet $clock]
        if {$root eq "NULL"} {
          fault "$name: listed clock net $clock is missing"
          dict set trees $clock {}
        } else {
          dict set trees $clock [lmap net [tree_nets $root] {$net getName}]
        }
      }
      if {[lsearch -exact [dict get $trees $clock] [$clk_net getName]] < 0} {
        fault "$name/CLK is on [$clk_net getName], not on the tree of $clock"
      }
    }
    set sce_net [[$inst findITerm SCE] getNet]
    if {$sce_net ne "NULL"} {
      set sce_source [source_net $sce_net]
      if {[$sce_source getBTermCount] != 1 || [[lindex [$sce_source getBTerms] 0] getName] ne "scan_en"} {
        fault "$name/SCE is on [$sce_net getName], not on scan_en"
      }
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      fault "$name/Q drives nothing: not on a chain"
    } else {
      set drivers 0
      foreach iterm [$q_net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        fault "$name/Q shares net [$q_net getName] with [expr {$drivers - 1}] other drivers"
      }
      set loads [loads_through_buffers $q_net]
      set chain_loads 0
      set other_loads 0
      foreach load $loads {
        if {[string match *dbBTerm* $load]} {
          if {[string match scan_out* [$load getName]]} {
            incr chain_loads
          } else {
            incr other_loads
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          incr chain_loads
        } else {
          incr other_loads
        }
      }
      if {$chain_loads != 1 || $other_loads != 0} {
        fault "$name/Q drives $chain_loads scan inputs and $other_loads other loads"
      }
    }
  }
}
dict for {net_name entry} $tie_nets {
  lassign $entry net cluster
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
      fault "tie net $net_name of $cluster drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$count > 8 || [$net getBTermCount] > 0} {
    fault "tie net $net_name drives $count inputs and [$net getBTermCount] ports"
  }
}

# CHAINS
# Each chain from its scan_in port, flop by flop through SCD and Q (past
# buffers and delay cells), to a scan_out port.
set on_chain {}
set chain_report {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set spares 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    if {[regexp {^spare_r[0-9]+_c[0-9]+_} [$next getName]]} {
      incr spares
      dict set on_chain [$next getName] $chain
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$end eq ""} {
    fault "chain scan_in\[$chain\] ends after $length flops on no scan_out port"
  }
  lappend chain_report [list $chain $length $spares $end]
}
if {[llength $chain_report] == 0} {
  fault "no scan_in port"
}
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry chain length spares end
  puts [format "chain %d: %d flops, %d spare flops, ends on %s" $chain $length $spares $end]
}
foreach name $flops {
  if {![dict exists $on_chain $name]} {
    fault "$name is on no chain"
  }
}
puts [format "%d spare cells listed, %d spare flops, %d on chains" [llength $listed] [llength $flops] [dict size $on_chain]]
if {[llength $faults] > 0} {
  puts "FAIL spare cells: [llength $faults] faults"
  exit 1
}
puts "PASS spare cells"
