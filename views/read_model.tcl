# Read-back of a timing model: the block's cell with a pin for every port of the netlist view, placed in a
# small top and timed from ideal clocks

source [file join [file dirname [info script]] ports.tcl]

set design $::env(DESIGN)
read_liberty $::env(VIEWS_MODEL)
set library [get_name [lindex [get_libs *] end]]
if {![llength [get_lib_cells -quiet $library/$design]]} {
  error "no cell $design in $::env(VIEWS_MODEL)"
}
set ports [netlist_ports $::env(VIEWS_NETLIST) $design]
set faults {}
foreach name [dict keys [netlist_bits $ports]] {
  if {![llength [get_lib_pins -quiet $library/$design/$name]]} {
    lappend faults "port $name has no pin in the model"
  }
}

# Top with the block as its one instance
set wrapper $::env(VIEWS_WRAPPER)
set names [lmap port $ports { lindex $port 0 }]
set stream [open $wrapper w]
puts $stream "module views_top ([join $names {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $stream [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $stream "  $design u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design views_top

# Delays through the model, from a frame of any length: ports on clk with no outside delay
set frame 1000.0
create_clock -name clk -period $frame [get_ports clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "no $side path $args"
  }
  get_property [lindex $ends 0] slack
}
set figures [dict create \
  output_latest [expr {$frame - [worst max -to [all_outputs]]}] \
  output_earliest [worst min -to [all_outputs]] \
  input_setup [expr {$frame - [worst max -from [all_inputs -no_clocks]]}] \
  input_hold [expr {-[worst min -from [all_inputs -no_clocks]]}]]

# A faster corner's model must be faster at both ends
if {[info exists ::env(VIEWS_SLOWER)] && $::env(VIEWS_SLOWER) ne ""} {
  set stream [open $::env(VIEWS_SLOWER)]
  set slower [read $stream]
  close $stream
  foreach name {output_latest output_earliest} {
    if {[dict get $figures $name] >= [dict get $slower $name]} {
      lappend faults [format "%s %.1f ps is not below %.1f ps of %s" $name [dict get $figures $name] \
        [dict get $slower $name] $::env(VIEWS_SLOWER)]
    }
  }
}
set stream [open $::env(VIEWS_FIGURES) w]
puts $stream $figures
close $stream

puts [format "model %s: cell %s, %d port bits, clock to output %.1f to %.1f ps, input setup %.1f ps, input hold %.1f ps" \
  $library $design [dict size [netlist_bits $ports]] [dict get $figures output_earliest] \
  [dict get $figures output_latest] [dict get $figures input_setup] [dict get $figures input_hold]]
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "model read-back: [llength $faults] faults"
}
puts "model read-back: pass"
