# Electrical repair at the limits on the built tree, with no setup or hold repair

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_stage 4_1_cts
if {$::env(DIAG_REPAIR)} {
  free_test_pins
  repair_design
  hold_test_pins
}
detailed_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
