# Global route and electrical repair at the limits on its wires

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints

set_routing_resources
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
if {$::env(DIAG_REPAIR)} {
  free_test_pins
  repair_design
  hold_test_pins
  detailed_placement
  global_connect
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
}

estimate_parasitics -global_routing
report_stage 5_1_grt
write_stage 5_1_grt
