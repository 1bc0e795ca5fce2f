# Clock arrival at every register and macro clock pin, at one corner, without the OCV derates

source [file join [file dirname [info script]] layout_timing.tcl]
unset_timing_derate

set stream [open $::env(CHECK_OUT).part w]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  # Clock gates pass the clock on and are no sinks
  if {[string match ICG* $master]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $stream [join [list [get_full_name $pin] $master [join $clocks ,] \
    [get_property $pin arrival_max_rise]] \t]
}
close $stream
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)

