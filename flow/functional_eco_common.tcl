# Procs of the functional ECO stages; the legalisation is flow/netlist_edit.tcl's.
source $::env(FLOW_DIR)/netlist_edit.tcl

# A cell that the functional ECO added: its name ends in the ECO's prefix.
proc eco_cell {inst} {
  return [string match $::env(ECO_PREFIX)* [lindex [split [$inst getName] /] end]]
}

# The nets that the cone script listed, with those of every ECO cell.
proc changed_nets {block} {
  set changed {}
  set listing [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $listing]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 110 "net $name of the cone script is not in the database"
    }
    dict set changed $name $net
  }
  close $listing
  foreach inst [$block getInsts] {
    if {[eco_cell $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  return [dict values $changed]
}

# The data inputs of the registers that the ECO changed.
proc changed_endpoints {} {
  set endpoints {}
  set listing [open $::env(ECO_REGISTERS)]
  foreach name [split [string trim [read $listing]] "\n"] {
    lappend endpoints [get_pins -of_objects [get_cells $name] -filter "direction==input && name==D"]
  }
  close $listing
  return $endpoints
}

# Worst slack into the changed registers, and from the SHIFT register.
proc new_path_slack {channel delay} {
  set endpoints [changed_endpoints]
  set worst [lindex [find_timing_paths -path_delay $delay -to $endpoints -group_path_count 1] 0]
  puts $channel [format "changed registers' data inputs, %s: slack %.3f ns from %s" $delay [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]]]
  set worst [lindex [find_timing_paths -path_delay $delay -through [get_nets {shift[*]}] -to $endpoints -group_path_count 1] 0]
  puts $channel [format "from the SHIFT register, %s: slack %.3f ns" $delay [get_property $worst slack]]
}

# Legalisation of the cells that IS_NEW accepts, with every other placed cell locked around the
# placer and placed again after it; a placement violation stops the stage.
proc legalise_new_cells {block is_new} {
  set violations [legalise_cells $block $is_new]
  if {$violations > 0} {
    utl::error FLW 111 "$violations placement violations after the ECO placement"
  }
}

# The global router guides the nets without wires; the routed nets keep their wires. Its
# incremental mode (global_route -start_incremental), started in a session that had not routed
# globally, gave the new nets no guides, and the detailed router then left them open.
proc guide_nets_without_wires {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
  global_route -verbose
}

# Signal nets of two or more pins that have no wires.
proc nets_without_wires {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
