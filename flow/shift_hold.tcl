# Hold in scan shift, whose scan-in ports the functional constraints leave untimed

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $::env(RESULTS_DIR)/4_2_repair.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

estimate_parasitics -placement
set_port_hold_margin $::env(PORT_HOLD_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_cts_check_placement.rpt
write_stage 4_cts
