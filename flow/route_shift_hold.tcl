# Hold in scan shift on extracted wires, the changed nets routed again

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $::env(RESULTS_DIR)/5_3_route_repair.odb
set ::clock_tree_built 1
read_constraints
set_routing_resources
read_extraction 5_3_shift_hold

global_route -start_incremental
set_port_hold_margin $::env(PORT_HOLD_MARGIN)
# Only the ends that miss are mended here: padding every shift path that
# meets narrowly took 516 buffers and the hold buffers over 10% of the area.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin -0.001
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
global_connect
global_route -end_incremental
detailed_route_closed $::env(REPORTS_DIR)/5_3_shift_hold_drc.rpt
write_stage 5_3_shift_hold
