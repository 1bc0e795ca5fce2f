# Read-back of the netlist, SPEF and SDC views: one corner and one mode, timed as a top would time the block

foreach lib $::env(VIEWS_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set faults {}

# Unconnected outputs (SRAM data bits that the design ignores, adder carries) have no parasitics and need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loose 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  # a spare's open output is on no net, which the timer gives as NULL
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend faults "net of $name has $loads loads and no parasitics"
  } else {
    incr loose
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $loose + [llength $faults]} {
  lappend faults "annotation report not understood: [string trim $annotation]"
}

# Worst of the path groups
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "no $side path"
  }
  tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}
set setup [worst max]
set hold [worst min]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "timing %s %s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d below 0), %d unconnected drivers without parasitics" \
  $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $setup $setup_misses $hold $hold_misses $loose]
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "timing read-back: [llength $faults] faults"
}
puts "timing read-back: pass"
