# Electrical repair, legal placement and the placed timing

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_global.odb
read_constraints

# The capture registers' regions have done their work in global placement.
# Kept, they would shut the repair buffers, the drain's first mux stages and
# the clock tree's cells out of the channels.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Functional timing holds the test pins at 0, but their nets still need
# buffers for shift and for their own slew, so the case analysis is lifted
# while repairing.
estimate_parasitics -placement
free_test_pins
repair_design
hold_test_pins
detailed_placement

# Late paths left after the placer's own sizing, mostly logic depth
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_check_placement.rpt
check_supplies $::env(REPORTS_DIR)/3_place_supplies.rpt
check_constraints $::env(REPORTS_DIR)/3_place_check_setup.rpt

# Timing at the slow corner in the mode the constraints were read in
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $timing

# Where the worst paths start and end
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc pin_place {pin} {
  set name [get_full_name $pin]
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [$box xCenter] [$box yCenter]]
}
set places [open $::env(REPORTS_DIR)/3_place_worst_paths.rpt w]
puts $places [format "%8s  %-58s %-16s %-58s %-16s" slack startpoint "at (um)" endpoint "at (um)"]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_place $start] start_x start_y
  lassign [pin_place $end] end_x end_y
  puts $places [format "%8.1f  %-58s %-16s %-58s %-16s" [get_property $path slack] [get_full_name $start] \
    [format "%.0f,%.0f" [expr {$start_x / $dbu}] [expr {$start_y / $dbu}]] [get_full_name $end] \
    [format "%.0f,%.0f" [expr {$end_x / $dbu}] [expr {$end_y / $dbu}]]]
}
close $places

# Placed standard cells by threshold flavour, taps and fill left out
set flavours {L 0 SL 0 R 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
  dict incr flavours $flavour
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set cells [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
puts $cells [format "placed standard cells %d, area %.1f um2" $total $cell_area]
dict for {flavour count} $flavours {
  puts $cells [format "  %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $cells

write_stage 3_place
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
