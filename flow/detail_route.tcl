# Detailed route

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

set_routing_resources
detailed_route_closed $::env(REPORTS_DIR)/5_2_route_drc.rpt
write_stage 5_2_route
