set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fill_views.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL, SUPPLIES AND VIEWS
fill_and_write_views $::env(FINAL_DIR)
