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

# Hold at both corners. The SRAM inputs are repaired against the 10 ps of
# hold uncertainty of the next stepping, so that its ECO finds them met;
# every other end keeps the 5 ps of the constraints. scan_en is left free so
# that the chains' shift paths are repaired too. Hold buffers are RVT, which
# the other steps do not use.
proc repair_hold {margin} {
  set sram_pins [sram_clock_pins]
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_pins
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) $sram_pins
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
