# Driver and endpoint tables of the diagnostic layout with sign-off's libraries, parasitics and constraints

source $::env(FLOW_DIR)/../checks/repair_classes.tcl
set signoff_dir $::env(DIAG_SIGNOFF)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

# The libraries that sign-off read at this corner, some of them its own copies
set stream [open $signoff_dir/timing/$mode/$corner/sta.tcl]
regexp -line {^set ::so::libs (\[list .*\])$} [read $stream] -> library_list
close $stream
foreach lib [eval [string range $library_list 1 end-1]] {
  read_liberty $lib
}

read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_wns -digits 1
report_tns -digits 1
write_stage_timing $::env(STAGE_TIMING)
