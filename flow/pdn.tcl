set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, Metal5 straps across the band, and TopMetal1
# straps upright over the whole block as its supply pins. TopMetal2 stays
# empty for the chip grid. Both pitches are 20 rows (75.6 um). The Metal5
# straps sit between two rails, (k + 1/2) x 3.78 um from the core edge, so
# that no rail lies under a strap of the other net where it needs a via.
# At 2 um width they left rails beside them without a via to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 36.8 -pitch 75.6 -offset 20.29
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 34.6 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4: VDD! over the 39 to 47 um
# next to the pin edge, VDDARRAY! over the rest, VSS! over the full height.
# Metal5 straps every 16.8 um put at least two pairs across the VDD! pins in
# either orientation, and TopMetal1 joins them to the core grid.
define_pdn_grid -name sram -macro -cells $srams -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.4 -pitch 16.8 -offset 4.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# The cells are not placed yet; placement checks the grid again with them.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
