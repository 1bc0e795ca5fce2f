# Repairs shared by the stages after the clock tree

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# Clock pins of the registers that take an input port, through buffers. Port
# delays count from the register nearest the mean clock arrival, and sign-off
# picks that register from its own extraction, so the hold of a port path
# moves by some 10 to 15 ps between the flow and sign-off.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getName] in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL"} {
            dict set pins [$inst getName]/CLK 1
          } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return [lmap pin [dict keys $pins] {get_pins $pin}]
}

# Hold at both corners. The SRAM inputs are repaired against the 10 ps of
# hold uncertainty of the next stepping, so that its ECO finds them met;
# the registers behind input ports get PORT_HOLD_MARGIN on top of the 5 ps
# that every other end keeps. scan_en is left free so
# that the chains' shift paths are repaired too. Hold buffers are RVT, which
# the other steps do not use.
proc repair_hold {margin} {
  set sram_pins [sram_clock_pins]
  set port_pins [port_register_clock_pins]
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_pins
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(PORT_HOLD_MARGIN)}] $port_pins
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [concat $sram_pins $port_pins]
}

# Data slew with a margin, so that the tighter limit of the next stepping
# finds few nets to mend. Functional timing holds scan_en at 0, and the
# repair would then leave its tree alone, so the case analysis is lifted.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

proc repair_stage {} {
  repair_limits

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_hold $::env(HOLD_MARGIN)
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# The database keeps the brackets of flattened names escaped
proc db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Nets other than clocks whose slew breaks the limit, scan_en's tree included
proc slew_violating_nets {} {
  set report $::env(REPORTS_DIR)/slew_violators.rpt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators -digits 1 > $report
  set_case_analysis 0 [get_ports scan_en]
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set pattern [string map {[ \\[ ] \\]} $pin]
    set net [db_net [get_full_name [get_nets -of_objects [get_pins $pattern]]]]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  close $stream
  return [dict keys $nets]
}
