# Electrical repair at the limits on the release placement, and no setup repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/../checks/repair_classes.tcl
read_db $::env(RESULTS_DIR)/3_3_place_global.odb
read_constraints

foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# What the electrical repair is asked to mend
estimate_parasitics -placement
write_stage_timing $::env(REPORTS_DIR)/3_3_place_global

if {$::env(DIAG_REPAIR)} {
  free_test_pins
  repair_design
  hold_test_pins
}
detailed_placement
global_connect

# What the release's setup repair started from, kept here untouched
estimate_parasitics -placement
write_stage_timing $::env(REPORTS_DIR)/3_place
report_wns -digits 1 > $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt

write_stage 3_place
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
