# Scan flops in place of plain ones, keeping the logic function

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_2_power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_exclude [join $::env(SCAN_EXCLUDE) |]
set swapped 0
set inverted 0
set kept {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {[regexp "^\\\\?($scan_exclude)\\W" $name]} {
    lappend kept "$name $master_name"
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge negated size suffix]} {
    error "flop $name ($master_name) has no scan flop to take its place"
  }
  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name ($name)"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm Q$negated] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }

  # A flop with Q alone takes its data inverted, so that QN gives the old Q
  if {$negated eq "N"} {
    [$scan_flop findITerm D] connect $data_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] "scan_data_invert_$inverted"]
    set inverted_net [odb::dbNet_create $block "scan_data_inverted_$inverted"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$scan_flop findITerm D] connect $inverted_net
    incr inverted
  }
  incr swapped
}
global_connect

set report [open $::env(REPORTS_DIR)/2_3_scan_swap.rpt w]
puts $report "scan flops swapped in: $swapped"
puts $report "flops with Q alone, data inverted: $inverted"
puts $report "flops kept out of scan: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
if {[llength $kept] == 0} {
  error "no flop of the reset synchronizers ($::env(SCAN_EXCLUDE)) was found"
}
write_stage 2_floorplan
