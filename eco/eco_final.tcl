# Fill, the final database, DEF and netlist of the ECO, then timing on extracted wires

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(ECO_STAGE_DB)
set ::clock_tree_built 1
read_constraints

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_3_eco_fill_check_placement.rpt

write_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# M8 and M9 carry power only and have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_stage 6_final
