# Slew and hold repair on extracted wires, the changed nets routed again, and the antenna check

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_resources

# Global-route estimates missed some long nets' slew, which extraction
# shows. The buffers of each round get wires of their own, which the next
# round checks.
read_extraction 5_2_route
report_stage 5_2_route

# Slew buffers go in without regard to the paths they sit on, so setup is
# repaired after them in each round.
foreach round {1 2 3} {
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_hold 0
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route_closed $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  read_extraction 5_3_route_repair
}

# A last setup round on the routed wires, with the margin that the different
# extraction of sign-off takes: in one rebuild the slew rounds below had
# lengthened a drain path, and nothing repaired setup after them (run 16).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_hold 0
detailed_placement
global_connect
global_route -end_incremental
detailed_route_closed $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
read_extraction 5_3_route_repair

# Power recovery on the routed wires: cells on paths with slack to spare get
# smaller, down to the setup margin, within the next stepping's 80 ps slew.
# The clock tree and the hold buffers stay as they are.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_cell [expr {[regexp {^(hold\d|clock_|clkbuf_)|_clock_buffer$} [$inst getName]] ||
    [string match ICG* [[$inst getMaster] getName]]}]
  if {$clock_cell && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
global_route -start_incremental
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
repair_timing -recover_power 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_limits
set_max_transition 100 [current_design]
repair_hold 0
foreach inst $kept {
  $inst setDoNotTouch 0
}
detailed_placement
global_connect
global_route -end_incremental
detailed_route_closed $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
read_extraction 5_3_route_repair

# What breaks the slew limit after the rounds are single loads between the
# southern pair channels, routed round the banks in three times their
# distance, where no buffer can stand. Double width halves their resistance,
# which only speeds the path up, so setup is not repaired again after it.
# These rounds judge slew on sign-off's extraction, vias included.
read_signoff_extraction 5_3_route_repair
create_ndr -name wide_signal -width *2 -spacing *2
foreach round {1 2 3} {
  set nets [slew_violating_nets]
  puts "slew round $round: [llength $nets] nets get double width"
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
  read_signoff_extraction 5_3_route_repair
}
report_stage 5_3_route_repair

# The kit's technology file has no antenna rules, so this is expected to find
# nothing; it runs so that a change of the kit shows.
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.rpt
write_stage 5_3_route_repair
