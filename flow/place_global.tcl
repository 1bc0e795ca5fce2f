# Timing-driven global placement of the stitched netlist

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_constraints
check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt

# Timing weights the nets, but the netlist is left to the repair steps that
# follow: the placer's own repair passes added over 20,000 inverters and
# buffers, a quarter of which the setup repair then took out again.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
write_stage 3_3_place_global
