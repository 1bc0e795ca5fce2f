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

# Port paths get PORT_HOLD_MARGIN on top of the 5 ps that every other end
# keeps. Port delays count from the register nearest the mean clock arrival,
# and sign-off picks that register from its own extraction, so the hold of a
# port path moves by some 10 to 15 ps between the flow and sign-off. The
# margin goes on the ports' minimum input delay rather than on the registers'
# clock pins, so that the registers' other inputs, their scan inputs among
# them, are not padded with it.
proc input_ports_by_clock {} {
  set ports {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
    # as in the constraints, the ring and the ninth chain run on ring_clk
    set clock [expr {[string match ring_in_* $name] || $name eq "scan_in\[8\]" ? "ring_clk" : "clk"}]
    dict lappend ports $clock $port
  }
  return $ports
}

proc set_port_hold_margin {margin} {
  global port_references
  if {![info exists port_references]} {
    foreach clock {clk ring_clk} {
      dict set port_references $clock [at_mean_arrival $clock]
    }
  }
  dict for {clock ports} [input_ports_by_clock] {
    set_input_delay {*}[dict get $port_references $clock] -min [expr {-$margin}] $ports
  }
}

# Hold at both corners. The SRAM inputs are repaired against the 10 ps of
# hold uncertainty of the next stepping, so that its ECO finds them met.
# scan_en is left free so that the chains' shift paths are repaired too.
# Hold buffers are RVT, which the other steps do not use.
proc repair_hold {margin} {
  set sram_pins [sram_clock_pins]
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_pins
  set_port_hold_margin $::env(PORT_HOLD_MARGIN)
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  set_port_hold_margin 0
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) $sram_pins
}

# Data slew with a margin, so that the tighter limit of the next stepping
# finds few nets to mend. Functional timing holds scan_en at 0, and the
# repair would then leave its tree alone, so the case analysis is lifted.
proc repair_limits {} {
  free_test_pins
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  hold_test_pins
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

# OpenROAD's extraction of the layout with the cuts' resistances, as sign-off extracts it. The router's own
# extractor gives a via no resistance: on release 1.5's base it read 98.2 ps at load_slew112334/A, where
# sign-off read 100.4 ps.
proc read_signoff_extraction {name} {
  set def $::env(RESULTS_DIR)/${name}_extract.def
  set spef $::env(RESULTS_DIR)/${name}_extract.spef
  set log $::env(RESULTS_DIR)/logs/${name}_extract.log
  file delete -force $spef
  write_def $def
  set ::env(ECO_EXTRACT_DEF) $def
  set ::env(ECO_EXTRACT_SPEF) $spef
  set ::env(ECO_EXTRACT_LEFS) $::env(FLOW_LEF_FILES)
  if {[catch {exec {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/../eco/eco_extract.tcl >& $log} failure]} {
    error "read_signoff_extraction: extraction of $name failed ($failure), see $log"
  }
  if {![file exists $spef]} {
    error "read_signoff_extraction: extraction of $name wrote no SPEF, see $log"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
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
  free_test_pins
  report_check_types -max_slew -violators -digits 1 > $report
  hold_test_pins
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
