set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# GLOBAL PLACEMENT
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -force_center_initial_place

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
