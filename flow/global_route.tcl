# Global route, repair on routed wires, and the congestion that detailed routing will meet

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints

set_routing_resources
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
reserve_trunk_rows

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
repair_stage
detailed_placement
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

straighten_trunk_guides

estimate_parasitics -global_routing
report_stage 5_1_grt
write_stage 5_1_grt
