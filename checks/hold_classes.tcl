# Hold buffers by the class of the ends they serve: SRAM inputs by pin, the
# registers behind input ports, scan shift paths and other register pairs.
# Reads LAYOUT_ODB, or LAYOUT_DEF with the flow's LEFs, and writes
# HOLD_CLASS_REPORT.

if {[info exists ::env(LAYOUT_ODB)]} {
  read_db $::env(LAYOUT_ODB)
} else {
  foreach lef $::env(FLOW_LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold<n>, and the flow uses RVT for them alone
proc is_hold_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return 1
  }
  return [regexp {^(BUF|HB).*_ASAP7_75t_R$} $master]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Ends of a hold buffer: the register, SRAM and port pins below it, through
# other hold buffers and combinational cells
proc hold_ends {inst} {
  set ends {}
  set seen {}
  set frontier [list [output_net $inst]]
  while {[llength $frontier] && [llength $ends] < 256} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
          lappend ends $iterm
        } else {
          lappend next [output_net $load]
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# Start of the chain that a hold buffer sits in: the first driver above it
# that is neither a hold buffer nor a plain buffer, or an input port
proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [[$inst getMaster] getName]
    }
  }
  return none
}

# Registers whose data input an input port reaches through buffers alone,
# leaving out the clocks, resets and test pins
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [output_net $inst]
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [$inst getName] 1
        }
      }
    }
    set frontier $next
  }
}

# Classes in order of precedence, for a buffer that serves several ends
set classes {
  "SRAM data" "SRAM address" "SRAM control"
  "registers behind input ports" "scan shift" "other register pairs" "other ends"
}
proc end_class {iterm} {
  global port_registers
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    switch -glob -- $pin {
      wd_in* {return "SRAM data"}
      addr_in* {return "SRAM address"}
      default {return "SRAM control"}
    }
  }
  if {$pin eq "SI"} {
    return "scan shift"
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    if {[dict exists $port_registers [$inst getName]]} {
      return "registers behind input ports"
    }
    return "other register pairs"
  }
  return "other ends"
}

foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set ends $class {}
}
set total_area 0.0
set sources {}
set hold_count 0
set hold_area 0.0
set buffer_classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set total_area [expr {$total_area + $cell_area}]
  if {![is_hold_buffer $inst]} continue
  incr hold_count
  set hold_area [expr {$hold_area + $cell_area}]
  set best [llength $classes]
  foreach iterm [hold_ends $inst] {
    set index [lsearch -exact $classes [end_class $iterm]]
    set best [expr {min($best, $index)}]
    dict set ends [end_class $iterm] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set class [lindex $classes [expr {min($best, [llength $classes] - 1)}]]
  lappend buffer_classes [$inst getName] $class
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict incr sources [list $class [expr {[chain_source $inst] eq "port" ? "port" : "register"}]]
}

set report [open $::env(HOLD_CLASS_REPORT) w]
puts $report [format "%-30s %8s %8s %10s %8s %9s" class buffers ends "area um2" "per end" "% cells"]
foreach class $classes {
  set end_count [dict size [dict get $ends $class]]
  puts $report [format "%-30s %8d %8d %10.1f %8.2f %9.2f" $class [dict get $count $class] $end_count \
    [dict get $area $class] [expr {$end_count ? [dict get $count $class] / double($end_count) : 0.0}] \
    [expr {100.0 * [dict get $area $class] / $total_area}]]
}
puts $report [format "%-30s %8d %8s %10.1f %8s %9.2f" total $hold_count "" $hold_area "" \
  [expr {100.0 * $hold_area / $total_area}]]
dict for {key value} $sources {
  puts $report [format "  %-28s fed from a %-8s %6d" {*}$key $value]
}
puts $report [format "standard-cell area %.1f um2, registers behind input ports %d" $total_area \
  [dict size $port_registers]]
close $report

# Each hold buffer's class, one 'instance<TAB>class' a line, where HOLD_CLASS_INSTANCES names a file
if {[info exists ::env(HOLD_CLASS_INSTANCES)]} {
  set stream [open $::env(HOLD_CLASS_INSTANCES) w]
  foreach {name class} $buffer_classes {
    puts $stream "$name\t$class"
  }
  close $stream
}
