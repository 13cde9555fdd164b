set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_spares.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# ROUTING LAYERS
# Signals on the flow's layers, Metal2 to Metal5. The congestion estimate
# takes the adjustments that halved detailed routing at this size on IHP:
# 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# GLOBAL PLACEMENT
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1 -force_center_initial_place

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
