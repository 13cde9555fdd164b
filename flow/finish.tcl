set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 70 "$violations placement violations after fill"
}

# SUPPLIES
# Every cell, fill and clock and repair buffers included, on VDD and VSS.
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open [$iterm getName]
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 71 "[llength $open] supply pins unconnected: [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# VIEWS
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/hinterland_lwr.odb
write_def $final/hinterland_lwr.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/hinterland_lwr.v
