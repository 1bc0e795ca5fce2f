# Slew and setup slack of a stage, per driver pin and per endpoint, for checks/repair_classes.py

# Drivers: each net's driver pin (or input port), its loads, the worst slew at the driver and its loads, and the
# driver's worst setup slack. Endpoints: each endpoint's worst setup slack and the pins of its data path.
proc slew_of {pin} {
  set value [get_property $pin slew_max]
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

proc slack_of {object} {
  set value [get_property $object slack_max]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

# The flow lifts the test pins' case analysis for slew, as its repairs do; other sessions have no such procs
proc write_stage_timing {prefix} {
  set test_pins [expr {[info procs free_test_pins] ne ""}]
  if {$test_pins} {
    free_test_pins
  }
  set stream [open ${prefix}_drivers.tsv w]
  puts $stream "driver\tnet\tloads\tslew_ps\tslack_ps"
  foreach net [get_nets *] {
    set driver ""
    set loads 0
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [slew_of $pin]
      if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
        set worst $slew
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      # OpenROAD gives the supply nets a NULL port
      if {$port eq "NULL"} continue
      if {[get_property $port direction] eq "input"} {
        set driver $port
        set slew [slew_of $port]
        if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
          set worst $slew
        }
      } else {
        incr loads
      }
    }
    if {$driver eq ""} continue
    puts $stream "[get_full_name $driver]\t[get_full_name $net]\t$loads\t$worst\t[slack_of $driver]"
  }
  close $stream
  if {$test_pins} {
    hold_test_pins
  }

  # The repair buffers' share of each path: the delay from a buffer's input to its output
  set stream [open ${prefix}_endpoints.tsv w]
  puts $stream "endpoint\tslack_ps\tstartpoint\trepair_buffers\trepair_buffer_ps\tpath"
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    set pins {}
    set buffers 0
    set buffer_delay 0.0
    set last_arrival ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(load_slew|rebuffer|wire)\d+/Y$} $name] && $last_arrival ne ""} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $arrival - $last_arrival}]
      }
      set last_arrival $arrival
      lappend pins $name
    }
    puts $stream [join [list [get_full_name [get_property $path endpoint]] [format %.1f $slack] \
      [get_full_name [get_property $path startpoint]] $buffers [format %.1f $buffer_delay] [join $pins " "]] \t]
  }
  close $stream
}

# Run alone: the database, constraints and wires of one stage, from the environment
if {[info exists ::env(STAGE_DB)]} {
  source $::env(FLOW_DIR)/load.tcl
  read_db $::env(STAGE_DB)
  if {[info exists ::env(STAGE_CLOCKS_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
  } else {
    estimate_parasitics -placement
  }
  report_wns -digits 1
  report_tns -digits 1
  write_stage_timing $::env(STAGE_TIMING)
}
