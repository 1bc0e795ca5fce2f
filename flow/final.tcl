# Final database, DEF and netlist, then timing on extracted wires

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/5_4_fill.odb
set ::clock_tree_built 1
read_constraints

# The DEF is written ahead of extraction, which drops the router's patches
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

# Data nets between the next stepping's 80 ps and today's 100 ps
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set slew_report $::env(REPORTS_DIR)/6_final_slew_eco.rpt
free_test_pins
report_check_types -max_slew -violators -digits 1 > $slew_report
hold_test_pins
set nets {}
set stream [open $slew_report]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]
      && $limit == $::env(ECO_MAX_SLEW) && $slew <= 100.0} {
    set pattern [string map {[ \\[ ] \\]} $pin]
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pattern]]] 1
  }
}
close $stream
set stream [open $slew_report a]
puts $stream "data nets with a slew over $::env(ECO_MAX_SLEW) ps and at most 100 ps: [dict size $nets]"
close $stream
