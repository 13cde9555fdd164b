# NETLIST EDITS
# Procs that the tree stage (flow/cts.tcl) and the ECO stage (flow/eco.tcl)
# share.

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
