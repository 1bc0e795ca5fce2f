# Electrical repair at the limits on extracted wires, the changed nets routed again

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_resources

read_extraction 5_2_route
report_stage 5_2_route

# Buffer rounds while nets break the limit
set rounds [expr {$::env(DIAG_REPAIR) ? {1 2 3} : {}}]
foreach round $rounds {
  set nets [slew_violating_nets]
  puts "buffer round $round: [llength $nets] nets over the slew limit"
  if {![llength $nets]} break
  global_route -start_incremental
  free_test_pins
  repair_design
  hold_test_pins
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route_closed $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  read_extraction 5_3_route_repair
}

# Single loads routed round the banks get double width, as in the release flow
create_ndr -name wide_signal -width *2 -spacing *2
foreach round $rounds {
  set nets [slew_violating_nets]
  puts "width round $round: [llength $nets] nets get double width"
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net_name $nets {
    set net [db_net $net_name]
    assign_ndr -ndr wide_signal -net $net_name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_closed $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  read_extraction 5_3_route_repair
}
report_stage 5_3_route_repair
write_stage 5_3_route_repair
