# HAND-OFF VIEWS
# From the database that sign-off reads, one corner a session (VIEW_CORNER),
# since with several corners loaded a model's arcs mix them: the extracted
# SPEF (capacitance scaled as sign-off scales it, 1.12 slow and 0.88 fast),
# the functional mode's constraints written flat, and the Liberty timing
# model. The slow session also writes the abstract LEF; the netlist and GDS
# are the ECO folder's.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl
set views $::env(VIEW_DIR)
file mkdir $views

# LAYOUT ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hinterland_lwr.lef
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $views/hinterland_lwr_$corner.spef
read_spef $views/hinterland_lwr_$corner.spef

# CONSTRAINTS AND TIMING MODEL
# The port budgets count from the tree's mean arrival, so the flat SDC holds
# this layout's figures. The model's input arcs include the SDC's driving
# cell (sg13g2_buf_4).
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $views/hinterland_lwr_func_$corner.sdc
write_timing_model -library_name hinterland_lwr_$corner $views/hinterland_lwr_$corner.lib
