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
eco_read_extraction 6_1_eco_base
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
  eco_read_extraction 6_1_eco_func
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

# Nets still over the limit after the rounds run between the southern pair
# channels over two banks: about 45 um apart, routed 100 to 170 um. Over the
# banks M6 is the only horizontal layer, the crossbar fills it near the south
# edge, and the router climbs M5 to a free M6 track 20 to 50 um further north
# and back. A buffer cannot stand over the banks, or in the 3 um gap between
# the banks of a pair, which has no rows. Each such net gets a greatest length
# of 1.3 times its pins' half perimeter plus 10 um, which the router serves
# first, and is routed again: in a trial on run 20's base, caps alone took 44
# nets over 80 ps to 14 in one route, with setup and hold unchanged. The nets that the capped ones push north
# then break the limit in their turn, and most of those are driven by buffers
# of x3 to x10 that the base's repair sized for its 100 ps on a shorter route:
# their drivers become BUFx16f. A capped net over the limit again also gets
# double width, which halves its resistance and changes no cell.
# Each round reads the layout as sign-off extracts it (eco_read_extraction):
# with the place-and-route program's own extraction, seven rounds left a net
# at 79.2 ps that sign-off put at 82.7. On run 20's base the rounds took 27,
# 9, 2, 2, 1, 1, 1 and 2 nets, and the ninth found none.
set block [ord::get_db_block]
if {[$block findNonDefaultRule wide_signal] eq "NULL"} {
  create_ndr -name wide_signal -width *2 -spacing *2
}
set capped {}
foreach round {1 2 3 4 5 6 7 8 9} {
  eco_read_extraction 6_1_eco_func
  set slew_nets [slew_violating_nets]
  if {![llength $slew_nets]} break
  set widened 0
  global_route -start_incremental
  set before [eco_snapshot]
  foreach net_name $slew_nets {
    eco_strengthen_driver [db_net $net_name] 16
  }
  eco_record slew $before
  foreach net_name $slew_nets {
    set net [db_net $net_name]
    if {![dict exists $capped $net_name]} {
      keep_net_length [eco_sta_net $net_name] [expr {round(1.3 * [eco_net_span $net] + 10)}]
      dict set capped $net_name 1
    } elseif {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr wide_signal -net $net_name
      incr widened
    }
    eco_destroy_wires [list $net]
  }
  puts "length round $round: [llength $slew_nets] nets over the slew limit, $widened of them get double width"
  eco_record legalize [eco_legalize]
  eco_route $::env(REPORTS_DIR)/6_1_eco_func_drc.rpt
}

eco_read_extraction 6_1_eco_func
eco_write_changes $::env(REPORTS_DIR)/eco_changes_func.tsv
report_stage 6_1_eco_func
write_stage 6_1_eco_func
