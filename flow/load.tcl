# Libraries, constraints and wire values shared by every stage

set_thread_count $::env(FLOW_THREADS)

# Stages after the clock tree time hold at the fast corner as well
if {[info exists ::flow_corners]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Options that only the place-and-route program in use takes. Without its
# hooks the tree builder keeps its own aims and single nets their layers.
proc clock_tree_options {} {
  return {}
}
proc keep_net_layers {nets layers} {
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc read_lefs {} {
  foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
  }
}

# A name in the constraints that matches nothing stops the stage, since the
# timer would only warn and drop the constraint.
proc read_constraints {} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach lookup $lookups {
    rename $lookup ::flow_plain_$lookup
    proc $lookup {args} [string map [list LOOKUP $lookup] {
      set found [::flow_plain_LOOKUP {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: LOOKUP $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach lookup $lookups {
    rename $lookup {}
    rename ::flow_plain_$lookup $lookup
  }
  if {$failed} {
    error $message
  }
  set_dont_use $::env(FLOW_DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Estimates on a placement price signal wire by the layers that routed nets of 50 to 100 um take, which
  # the platform's figure overstates for the long crossbar and drain nets
  set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)
}

# Every endpoint timed and every register clocked, else the stage fails. The spare flops' clock pins are
# tied low, so the timer lists them as unclocked; they are taken out of the list here and counted.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report.all
  set stream [open $report.all]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set spare_pins 0
  set kept {}
  set heading ""
  foreach line $lines {
    if {[regexp {^\s+spare_x\S+/CLK$} $line]} {
      incr spare_pins
    } elseif {![regexp {^\s} $line]} {
      set heading $line
    } else {
      if {$heading ne ""} {
        lappend kept $heading
        set heading ""
      }
      lappend kept $line
    }
  }
  file delete $report.all
  set stream [open $report w]
  if {[llength $kept]} {
    puts $stream [join $kept \n]
  }
  close $stream
  puts "check_setup: $spare_pins spare flop clock pins tied low, left out"
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
}

# Spare cells go by their names, spare_xXXX_yYYY_KIND_INDEX
proc is_spare {inst} {
  return [string match spare_x* [$inst getName]]
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# The grid check follows wires only, so each supply pin's net is checked here
proc check_supplies {report} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file rootname $report]_$net.rpt
  }
  set stream [open $report w]
  puts $stream [join $faults \n]
  close $stream
  if {[llength $faults]} {
    error "[llength $faults] supply pins are unconnected, first [lindex $faults 0]"
  }
}

# The router's own advice, where a call ends with violations, is that a
# further call goes on from its wires and may close the route. Up to two
# more calls are made before the stage gives up.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

proc detailed_route_closed {report} {
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  for {set call 2} {$call <= 3 && [route_violations $report] > 0} {incr call} {
    puts "detailed route: [route_violations $report] violations left, call $call"
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
  }
  if {[route_violations $report] > 0} {
    error "detailed route: [route_violations $report] violations left after three calls, see $report"
  }
}

# Routing layers and the global router's resources
# Over the banks only M5 to M7 are free, and M6 is the one horizontal layer
# among them. Where the southern pair channels meet the south edge, the
# drain's mux stages hand the southern banks' read words from channel to
# channel along that edge. The mouth of one such channel was the only place
# that the detailed router could not close (39 violations on M6), so the
# global router gets less M6 there and takes that traffic north over the
# banks.
proc set_routing_resources {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      lappend south [list [$box xMin] [$box xMax]]
    }
  }
  set overlap [expr {round($::env(CHANNEL_MOUTH_OVERLAP) * $dbu)}]
  set height [expr {round($::env(CHANNEL_MOUTH_HEIGHT) * $dbu)}]
  foreach {west east} [lsort -integer -index 0 $south] {
    set box [list [expr {([lindex $west 1] - $overlap) / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
      [expr {([lindex $east 0] + $overlap) / double($dbu)}] [expr {([$core yMin] + $height) / double($dbu)}]]
    set_global_routing_region_adjustment $box -layer M6 -adjustment $::env(CHANNEL_MOUTH_ADJUSTMENT)
    puts "channel mouth $box: M6 adjustment $::env(CHANNEL_MOUTH_ADJUSTMENT)"
  }
}

# Test pins under case analysis
# Functional timing holds scan_en, test_mode and the scan inputs at 0, so
# their nets carry no timing there and the repairs left their wires alone:
# test_mode's 125 um net to the ring node's reset gate read over 180 ps of
# slew at sign-off. The electrical repairs and checks lift the case analysis while
# they run, and then set the mode's values again.
proc test_pin_cases {} {
  if {[string match *shift* [file tail $::env(FLOW_SDC)]]} {
    return {scan_en 1 test_mode 1}
  }
  return {scan_en 0 test_mode 0 scan_in* 0}
}

proc free_test_pins {} {
  foreach {pins value} [test_pin_cases] {
    unset_case_analysis [get_ports $pins]
  }
}

proc hold_test_pins {} {
  foreach {pins value} [test_pin_cases] {
    set_case_analysis $value [get_ports $pins]
  }
}
