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
proc keep_net_length {nets length} {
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

  # The trunk nets go first in both routers, held to 10% over their shortest tree (a rectilinear spanning tree of
  # their pins) plus 5 um.
  foreach net [trunk_nets] {
    set tree [spanning_length [net_points $net]]
    set length [expr {round(1.1 * $tree / $dbu + 5)}]
    keep_net_length [get_nets [$net getName]] $length
    puts "clock trunk [$net getName]: tree [format %.1f [expr {$tree / double($dbu)}]] um, at most $length um"
  }
}

# Each trunk along the channel keeps its row of gcells, where the global router leaves it half of M6. The
# gcells exist once the global router has run.
proc reserve_trunk_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set size [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  foreach backbone [trunk_backbones] {
    lassign $backbone name row first last
    set box [list [expr {$first * $size / double($dbu)}] [expr {$row * $size / double($dbu)}] \
      [expr {($last + 1) * $size / double($dbu)}] [expr {($row + 1) * $size / double($dbu)}]]
    set_global_routing_region_adjustment $box -layer M6 -adjustment $::env(TRUNK_ROW_ADJUSTMENT)
    puts "clock trunk $name: M6 row $box, adjustment $::env(TRUNK_ROW_ADJUSTMENT)"
  }
}

# Output nets of the clock trunk's buffers
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# The trunk's buffers sit on the channel's centre line, under a pair of M6 straps. Routed among the banks' wires,
# the branch from the hub to the east wove between gcell rows, one via pair a step, and its buffer's input slew
# reached 85 to 93 ps at SS, over the stepping's 80 ps and the 60 ps clock limit, on a tree that the stepping and
# the fix revision cannot change. Each trunk whose pins lie within 2 um of one line and span 20 um or more
# therefore gets one gcell row free of M6 straps, the nearest to its pins that no other trunk has taken, as
# {net row first_column last_column}.
proc trunk_backbones {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set size [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set taken {}
  set backbones {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [trunk_nets]] {
    set points [net_points $net]
    if {[llength $points] < 2} continue
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set dbu [$block getDbUnitsPerMicron]
    if {[lindex $ys end] - [lindex $ys 0] > 2 * $dbu || [lindex $xs end] - [lindex $xs 0] < 20 * $dbu} continue
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set best {}
    foreach row [lsort -unique [lmap point $points {expr {[lindex $point 1] / $size}}]] {
      foreach step {0 1 -1 2 -2 3 -3 4 -4} {
        set candidate [expr {$row + $step}]
        if {$candidate in $taken} continue
        set low [expr {$candidate * $size}]
        set high [expr {$low + $size}]
        set clear 1
        foreach strap $straps {
          if {[lindex $strap 0] < $high && [lindex $strap 1] > $low} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($low + $size / 2 - $middle)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $candidate $distance]
        }
      }
    }
    if {$best eq {}} continue
    lappend taken [lindex $best 0]
    lappend backbones [list [$net getName] [lindex $best 0] [expr {[lindex $xs 0] / $size}] \
      [expr {[lindex $xs end] / $size}]]
  }
  return $backbones
}

# After global routing, each backbone trunk's guides on M5 to M7 become its row plus one column from each pin's
# gcell (and the rows next to it, where the way into the pin may lie) to the row, so that the detailed router lays it on one track with a via pair at each pin only.
proc straighten_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set size [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  foreach backbone [trunk_backbones] {
    lassign $backbone name row first last
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M5 M6 M7}} {
        odb::dbGuide_destroy $guide
      }
    }
    set boxes [list [list M6 $first $row $last $row]]
    foreach point [net_points $net] {
      set column [expr {[lindex $point 0] / $size}]
      set pin_row [expr {[lindex $point 1] / $size}]
      foreach layer {M5 M6 M7} {
        lappend boxes [list $layer $column [expr {min($row, $pin_row - 1)}] $column [expr {max($row, $pin_row + 1)}]]
      }
    }
    foreach box $boxes {
      lassign $box layer_name column_low row_low column_high row_high
      set layer [$tech findLayer $layer_name]
      set rect [odb::Rect]
      $rect init [expr {$column_low * $size}] [expr {$row_low * $size}] [expr {($column_high + 1) * $size}] \
        [expr {($row_high + 1) * $size}]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    puts "clock trunk $name: guides on M5 to M7 replaced by row $row, columns $first to $last"
  }
}

# Rectilinear minimum spanning tree of points {x y}, in the points' units
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reached [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} continue
      if {$best < 0 || [lindex $distance $index] < [lindex $distance $best]} {
        set best $index
      }
    }
    lset reached $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] best_x best_y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} continue
      lassign [lindex $points $index] x y
      set span [expr {abs($x - $best_x) + abs($y - $best_y)}]
      if {$span < [lindex $distance $index]} {
        lset distance $index $span
      }
    }
  }
  return $total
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
