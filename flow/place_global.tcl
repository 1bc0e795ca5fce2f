# Timing-driven global placement of the stitched netlist

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_constraints
check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt

global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_stage 3_3_place_global
