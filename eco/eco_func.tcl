# Transition, setup and hold repair of the routed base in functional timing

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_STAGE_DB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set stream [open $::env(REPORTS_DIR)/eco_base_instances.txt w]
puts $stream [eco_instance_count]
close $stream

# Base timing under the new constraints
remove_fillers
read_extraction 6_1_eco_base
report_stage 6_1_eco_base
global_route -start_incremental

# Transition, with scan_en's tree included
proc eco_repair_slew {} {
  set before [eco_snapshot]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
  set_case_analysis 0 [get_ports scan_en]
  eco_record slew $before
}

# Cell moves and the last steps of setup repair may shift other cells or
# change the clock tree, which the ECO must leave as they are.
proc eco_repair_setup {} {
  set before [eco_snapshot]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp {*}[eco_setup_options]
  eco_record setup $before
}

# Hold at both corners, shift paths included since scan_en is left free. Only
# the ends that miss are mended, without sizing others down for room: padding
# every narrow end took 525 hold buffers and 512 resized cells for 31 ends on
# run 16.
proc eco_repair_hold {} {
  set before [eco_snapshot]
  eco_port_hold_margin $::env(ECO_PORT_HOLD_MARGIN)
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down {*}[eco_hold_options]
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  eco_port_hold_margin 0
  eco_record hold $before
}

eco_repair_slew
eco_repair_setup
eco_repair_hold
eco_record legalize [eco_legalize]
eco_route $::env(REPORTS_DIR)/6_1_eco_func_drc.rpt

# The repairs timed the new nets on estimates, and the router's detours can
# cost more: on run 16 the drain path to ifft_tdata[157] went from +6.9 ps to
# -30.1 ps once routed, and a BUFx2 that setup repair put on a long wire
# reached 144 ps of slew. All three are repaired again on the extracted
# wires, a round or two.
foreach round {1 2} {
  read_extraction 6_1_eco_func
  set slew_nets [slew_violating_nets]
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && ![llength $slew_nets]} break
  puts "repair round $round on extracted wires: [llength $slew_nets] nets over the slew limit"
  global_route -start_incremental
  eco_repair_slew
  eco_repair_setup
  eco_repair_hold
  eco_record legalize [eco_legalize]
  eco_route $::env(REPORTS_DIR)/6_1_eco_func_drc.rpt
}

# Nets still over the limit after the rounds are single loads that the
# router takes round the banks, where no buffer can stand, as in the base,
# and a new or larger driver only moves the miss along: on the base of run 18
# the rounds left 31 to 36 such nets, the worst at 150 ps. Double width halves
# their resistance and changes no cell. On run 16 this step spread the
# router's faults at the mouth of the fourth southern pair channel, which the
# base has cleared since.
set block [ord::get_db_block]
if {[$block findNonDefaultRule wide_signal] eq "NULL"} {
  create_ndr -name wide_signal -width *2 -spacing *2
}
foreach round {1 2 3} {
  read_extraction 6_1_eco_func
  set slew_nets [slew_violating_nets]
  puts "slew round $round: [llength $slew_nets] nets get double width"
  if {![llength $slew_nets]} break
  global_route -start_incremental
  foreach net_name $slew_nets {
    assign_ndr -ndr wide_signal -net $net_name
    eco_destroy_wires [list [db_net $net_name]]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_func_drc.rpt -verbose 1
  eco_route_violations $::env(REPORTS_DIR)/6_1_eco_func_drc.rpt
}

read_extraction 6_1_eco_func
eco_write_changes $::env(REPORTS_DIR)/eco_changes_func.tsv
report_stage 6_1_eco_func
write_stage 6_1_eco_func
