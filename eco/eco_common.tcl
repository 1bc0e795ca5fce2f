# Snapshots, change records, legalization and rerouting shared by the ECO stages

# Repair options that only the place-and-route program in use takes. Its
# hooks, read before this file, define them; plain OpenROAD gets none.
if {![llength [info commands eco_setup_options]]} {
  proc eco_setup_options {} {
    return {}
  }
  proc eco_hold_options {} {
    return {}
  }
}
# A greatest routed length for single nets, which plain OpenROAD cannot ask
if {![llength [info commands keep_net_length]]} {
  proc keep_net_length {nets length} {
  }
}

# The round's layout extracted by eco_extract.tcl in OpenROAD, as sign-off
# extracts it, and read at both corners
# A round that finds nothing to mend leaves the layout as the last extraction
# read it, and the next round or the stage's end takes that extraction again
# instead of extracting the same wires once more (about 27 s each on this base).
set ::eco_extracted {}
proc eco_read_extraction {name} {
  if {$::eco_extracted eq $name} {
    puts "extraction of $name: the layout is unchanged since its last extraction"
    return
  }
  set start [clock milliseconds]
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  set log $::env(LOGS_DIR)/${name}_extract.log
  file delete -force $spef
  write_def $def
  set ::env(ECO_EXTRACT_DEF) $def
  set ::env(ECO_EXTRACT_SPEF) $spef
  set ::env(ECO_EXTRACT_LEFS) $::env(FLOW_LEF_FILES)
  if {[catch {exec {*}$::env(ECO_EXTRACT_RUN) $::env(ECO_SCRIPTS)/eco_extract.tcl >& $log} failure]} {
    error "eco_read_extraction: extraction of $name failed ($failure), see $log"
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![file exists $spef] || ![regexp {eco_extract: \d+ cut resistances} $text]} {
    error "eco_read_extraction: extraction of $name wrote no SPEF, see $log"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::eco_extracted $name
  puts [format "extraction of %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Fill, decap and taps carry no logic and stay out of the counts
proc eco_counted {inst} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]}]
}

proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_counted $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Every change since a snapshot joins ::eco_changes under the class of the step
# that made it. A cell keeps the class and base cell of its first change.
set ::eco_changes {}
set ::eco_unrouted {}
proc eco_record {class before} {
  # A repair that shifted a standing cell to make room for its buffers puts
  # it back; legalization then places only the new and resized cells. With the
  # spare clusters fixed in the pair channels, hold repair had moved two
  # capture registers and two hold buffers of the base.
  if {$class ne "legalize"} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name cell} $before {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $cell 0]} continue
      if {[$inst getLocation] ne [lrange $cell 1 2]} {
        $inst setLocation {*}[lrange $cell 1 2]
        incr restored
      }
    }
    if {$restored} {
      puts "$class: $restored standing cells put back in their places"
    }
  }
  set now [eco_snapshot]
  dict for {name cell} $now {
    if {![dict exists $before $name]} {
      set change added
      set base_master -
    } else {
      set old [dict get $before $name]
      set base_master [lindex $old 0]
      if {$base_master ne [lindex $cell 0]} {
        set change resized
      } elseif {[lrange $old 1 2] ne [lrange $cell 1 2]} {
        set change moved
      } else {
        continue
      }
    }
    dict set ::eco_unrouted $name 1
    if {[dict exists $::eco_changes $name]} {
      set entry [dict get $::eco_changes $name]
      dict set entry master [lindex $cell 0]
      if {$change eq "moved"} {
        dict set entry moved 1
      }
      dict set ::eco_changes $name $entry
    } else {
      dict set ::eco_changes $name [dict create class $class change $change \
        base $base_master master [lindex $cell 0] moved [expr {$change eq "moved"}]]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $now $name]} {
      dict set ::eco_changes $name [dict create class $class change removed \
        base [lindex $cell 0] master - moved 0]
    }
  }
  puts "$class: [dict size $::eco_changes] cells changed so far"
}

proc eco_write_changes {path} {
  set stream [open $path w]
  puts $stream "class\tchange\tinstance\tbase_cell\tcell\tmoved"
  dict for {name entry} $::eco_changes {
    puts $stream [join [list [dict get $entry class] [dict get $entry change] $name \
      [dict get $entry base] [dict get $entry master] [dict get $entry moved]] \t]
  }
  close $stream
}

# Only cells new or resized since the last route may move: every other
# placed cell is locked while the placer legalizes, then released again.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::eco_unrouted [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set before [eco_snapshot]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $before
}

# Nets on cells changed since the last route lose their wires and are routed
# again, inside the incremental global route opened before the edits.
proc eco_route {drc_report} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $::eco_unrouted] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [eco_same_pins [dict get $::eco_changes $name]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set ::eco_unrouted {}
  set ::eco_extracted {}
  puts "rerouting [dict size $nets] nets"
  eco_destroy_wires [dict values $nets]
  global_connect
  global_route -end_incremental
  eco_timed_route "first route" $drc_report
  eco_route_violations $drc_report
}

# Detailed routing with its wall time in the log, which runs/e01 quotes
proc eco_timed_route {label drc_report} {
  set start [clock milliseconds]
  detailed_route -output_drc $drc_report -verbose 1
  puts [format "detailed route, %s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# The router can leave shorts with wires of nets that the ECO did not touch,
# where new or larger cells crowd a bank's pins. The nets in the violations
# and those of every cell near them are routed again, a few times at most.
proc eco_route_violations {drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [eco_drc_nets $drc_report 2.0]
    if {![llength $nets]} break
    puts "router round $round: [llength $nets] nets in and near violations are routed again"
    global_route -start_incremental
    eco_destroy_wires $nets
    global_route -end_incremental
    eco_timed_route "router round $round" $drc_report
  }
}

proc eco_destroy_wires {nets} {
  set ::eco_extracted {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_drc_nets {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    foreach name [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
        [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {expr {round($value * $dbu)}}]
    }
  }
  close $stream
  if {[llength $boxes]} {
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

# A change of flavour alone keeps the cell's outline and pins
proc eco_same_pins {entry} {
  if {[dict get $entry change] ne "resized" || [dict get $entry moved]} {
    return 0
  }
  set pattern {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $pattern [dict get $entry base] {}] eq [regsub $pattern [dict get $entry master] {}]}]
}

# Instances of the base that the share counts: standard cells and macros
proc eco_instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_counted $inst]} {
      incr count
    }
  }
  return $count
}

# Extra hold margin on the paths from input ports. Port delays count from the
# register nearest the mean clock arrival, which sign-off picks from its own
# extraction, so port hold moves by 10 to 15 ps between the flow and sign-off.
# The margin goes on the ports' minimum input delay, which pads no other
# input of those registers.
proc eco_port_hold_margin {margin} {
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
    set clock [expr {[string match ring_in_* $name] || $name eq "scan_in\[8\]" ? "ring_clk" : "clk"}]
    dict lappend ports $clock $port
  }
  dict for {clock list} $ports {
    if {![dict exists $::eco_port_references $clock]} {
      dict set ::eco_port_references $clock [at_mean_arrival $clock]
    }
    set_input_delay {*}[dict get $::eco_port_references $clock] -min [expr {-$margin}] $list
  }
}
set ::eco_port_references {}

# Half perimeter of a net's pins, in um
proc eco_net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    error "eco_net_span: [$net getName] has fewer than two placed pins"
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# The timer's net of a database net, whose brackets the database keeps escaped
proc eco_sta_net {name} {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $net] != 1} {
    error "eco_sta_net: no single net named $name"
  }
  return $net
}

# A buffer that drives a net over the slew limit becomes the buffer of the
# given drive in its own flavour, RVT ones in LVT, which the flow uses.
# Other drivers are left to the rest of the round.
proc eco_strengthen_driver {net drive} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size flavour]} {
      return
    }
    if {$size >= $drive || [$inst isDoNotTouch]} {
      return
    }
    if {$flavour eq "R"} {
      set flavour L
    }
    set master [[ord::get_db] findMaster BUFx${drive}f_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "eco_strengthen_driver: no BUFx${drive}f_ASAP7_75t_$flavour"
    }
    $inst swapMaster $master
  }
}
