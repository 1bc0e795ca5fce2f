# Transition at every pin of the clock trees of the given clocks, at one corner

source [file join [file dirname [info script]] layout_timing.tcl]

set block [ord::get_db_block]

# Register and macro clock pins end the walk. A clock gate passes the clock from CLK to GCLK alone.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Pins go by the database's names, which keep the escapes that the timer's names drop
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [pin_name [sta::sta_to_db_pin $pin]] 1
}

# Each net of a clock's tree, from its port down through buffers, inverters and clock gates
set stream [open $::env(CHECK_OUT).part w]
foreach clock $::env(CHECK_CLOCK_PORTS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock port $clock not found"
  }
  puts $stream [join [list pin $clock [[$port getNet] getName] $clock port - [get_property [get_ports $clock] slew_max]] \t]
  set frontier [list [$port getNet]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      puts $stream [join [list net $clock [$net getName] [llength [$net getITerms]]] \t]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [pin_name $iterm]
        set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        puts $stream [join [list pin $clock [$net getName] $name $kind $master [get_property [get_pins $name] slew_max]] \t]
        if {$kind ne "load"} continue
        if {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
          set outputs [list [$inst findITerm GCLK]]
        } elseif {[dict exists $register_clock_pins $name] || [[$inst getMaster] isBlock]} {
          continue
        } else {
          set outputs {}
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend outputs $other
            }
          }
          # A clock on a data pin of a register stops there too
          foreach other [$inst getITerms] {
            if {[dict exists $register_clock_pins [pin_name $other]]} {
              set outputs {}
            }
          }
        }
        foreach output $outputs {
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}

# Every clocked register pin must have been met on the walk, or a tree was left unread
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks]} {
    puts $stream [join [list sink [pin_name [sta::sta_to_db_pin $pin]] [join $clocks ,]] \t]
  }
}
close $stream
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
