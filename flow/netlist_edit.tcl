# NETLIST EDITS
# Procs that the tree stage (flow/cts.tcl), the ECO stage (flow/eco.tcl) and
# the functional ECO stages (flow/functional_eco_common.tcl) share.

# The buffer or delay cell INST leaves the netlist: the loads of its output
# net take its input net, and the output net goes. Returns the input net.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return $input_net
}

# The cells that IS_NEW (a command taking an instance) accepts are legalised,
# with every other placed cell locked around the placer and placed again
# after it. Returns the number of placement violations that check_placement
# then finds.
proc legalise_cells {block is_new} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![{*}$is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [check_placement -verbose]
}
