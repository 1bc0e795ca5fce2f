# First global placement, which the scan chains are stitched by

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

global_placement -density $::env(PLACE_DENSITY)
write_stage 3_1_place_initial
