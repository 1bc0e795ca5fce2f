# Filler cells in every gap of the rows

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_shift_hold.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_4_fill_check_placement.rpt
write_stage 5_4_fill
