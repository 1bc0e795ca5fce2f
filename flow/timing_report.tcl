# Timing, clock and cell figures of a stage, at both corners

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  foreach corner {slow fast} {
    report_check_types -max_delay -min_delay -corner $corner -digits 1 >> $report
  }
  report_clock_latency -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
  # The test pins are constant in functional timing, but their nets' slew counts
  free_test_pins
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  hold_test_pins

  # Standard cells, taps and fill left out, and the core's use
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  set stream [open $report a]
  puts $stream [format "standard cells %d, area %.1f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  close $stream
}

# Clock gates: the enable's setup slack, and the worst clock transition at
# each gate's output and each SRAM clock pin over the corners
proc report_clock_gates {stage} {
  set stream [open $::env(REPORTS_DIR)/${stage}_clock_gates.rpt w]
  puts $stream [format "%-62s %-22s %10s %10s" pin cell "ENA slack" "slew"]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      dict set pins [get_property $pin lib_pin_name] $pin
    }
    puts $stream [format "%-62s %-22s %10s %10s" [get_full_name [dict get $pins GCLK]] [get_property $cell ref_name] \
      [get_property [dict get $pins ENA] slack_max] [get_property [dict get $pins GCLK] slew_max]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      puts $stream [format "%-62s %-22s %10s %10s" $name/clk [[$inst getMaster] getName] - \
        [get_property [get_pins $name/clk] slew_max]]
    }
  }
  close $stream
}
