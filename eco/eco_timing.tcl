# Setup and hold slack at SS, TT and FF in one mode, on the extracted wires of a final database

set_thread_count $::env(FLOW_THREADS)
define_corners SS TT FF
set libraries [dict create SS $::env(FLOW_LIB_FILES) TT [string map {_SS_ _TT_} $::env(FLOW_LIB_FILES)] \
  FF $::env(FLOW_FAST_LIB_FILES)]
dict for {corner files} $libraries {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

set stream [open $::env(TIMING_OUT).part w]
foreach corner {SS TT FF} {
  foreach {check kind} {setup max hold min} {
    set slack [worst_slack -$kind -corner $corner]
    puts $stream [format "%s\t%s\t%.2f" $corner $check [expr {$slack}]]
  }
}
close $stream
report_checks -path_delay min -corner FF -digits 1 > [file rootname $::env(TIMING_OUT)]_hold_FF.rpt
report_checks -path_delay max -corner SS -digits 1 > [file rootname $::env(TIMING_OUT)]_setup_SS.rpt
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
