# Hold of the scan shift paths on the repaired layout, with the shift constraints

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_STAGE_DB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
eco_read_extraction 6_2_eco_shift
report_stage 6_2_eco_shift_before
global_route -start_incremental

# Only the ends that miss are mended, with the port margin as in the functional stage
set before [eco_snapshot]
eco_port_hold_margin $::env(ECO_PORT_HOLD_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down {*}[eco_hold_options]
set_dont_use $::env(HOLD_BUFFER_CELLS)
eco_port_hold_margin 0
eco_record hold $before

if {[dict size $::eco_changes]} {
  eco_record legalize [eco_legalize]
  eco_route $::env(REPORTS_DIR)/6_2_eco_shift_drc.rpt
  eco_read_extraction 6_2_eco_shift
} else {
  global_route -end_incremental
}
eco_write_changes $::env(REPORTS_DIR)/eco_changes_shift.tsv
report_stage 6_2_eco_shift
write_stage 6_2_eco_shift
