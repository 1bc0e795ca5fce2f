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
}

# Every endpoint timed and every register clocked, else the stage fails
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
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
