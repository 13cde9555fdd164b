# Fill, supply check and views, shared by the finish stage and the ECO route:
# plain fill cells only (the kit's decap cells break M1.b), every cell, fill
# and clock and repair buffers included, on VDD and VSS, and the database, DEF
# and netlist that sign-off and the GDS stream read, written to one folder.
proc fill_and_write_views {folder} {
  set block [ord::get_db_block]
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 70 "$violations placement violations after fill"
  }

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

  file mkdir $folder
  write_db $folder/hinterland_lwr.odb
  write_def $folder/hinterland_lwr.def
  write_verilog -remove_cells $fill_cells $folder/hinterland_lwr.v
}
