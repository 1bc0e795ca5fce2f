# Outline, macros, taps and pins

source $::env(FLOW_DIR)/load.tcl
read_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints $::env(REPORTS_DIR)/2_1_check_setup.rpt

# Area of the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set sram_inputs 0
set scan_exclude [join $::env(SCAN_EXCLUDE) |]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr sram_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF[HL]Q} [$master getName]] && ![regexp "^\\\\?($scan_exclude)\\W" [$inst getName]]} {
    incr scan_flops
  }
}

# Planned growth: scan flops, hold buffers at the SRAM inputs, the tree and repair
set hold_master [$db findMaster $::env(HOLD_BUFFER_CELL)]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set scan_growth [expr {$scan_flops * $::env(SCAN_AREA_PER_FLOP)}]
set hold_growth [expr {$sram_inputs * $::env(SRAM_HOLD_BUFFERS) * $hold_area}]
set tree_growth [expr {$cell_area * $::env(TREE_REPAIR_GROWTH)}]
set planned_area [expr {$cell_area + $scan_growth + $hold_growth + $tree_growth}]

# Core at the target utilization, taps included, snapped to 8 rows and 8 sites
# so that macros flush with either edge sit on the M4 and M5 tracks.
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set step_y [expr {8 * $row_height}]
set step_x [expr {8 * $site_width}]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($planned_area + $tap_total + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $step_y) * $step_y}]
  set core_width [expr {ceil($core_area / $core_height / $step_x) * $step_x}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_total [expr {$rows * (ceil($core_width / $::env(TAP_DISTANCE)) + 10) * $tap_area}]
}
# The outline frozen at RTL freeze overrides the trial sizing
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  if {abs($core_width / $step_x - round($core_width / $step_x)) > 1e-6 || abs($core_height / $step_y - round($core_height / $step_y)) > 1e-6} {
    error "frozen core $core_width x $core_height um is not a multiple of 8 sites and 8 rows"
  }
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set sizing [open $::env(REPORTS_DIR)/2_1_floorplan_sizing.rpt w]
puts $sizing [format "synthesized cell area    %10.1f um2" $cell_area]
puts $sizing [format "scan flops               %10d     (+%.1f um2)" $scan_flops $scan_growth]
puts $sizing [format "SRAM input pins          %10d     (+%.1f um2 hold buffers)" $sram_inputs $hold_growth]
puts $sizing [format "tree and repair          %10.1f um2" $tree_growth]
puts $sizing [format "taps, estimated          %10.1f um2" $tap_total]
puts $sizing [format "macro area               %10.1f um2" $macro_area]
puts $sizing [format "core                     %10.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $sizing [format "die                      %10.3f x %.3f um" $die_width $die_height]
close $sizing

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
set rows_def $::env(RESULTS_DIR)/2_1_floorplan_rows.def
set macro_tcl $::env(RESULTS_DIR)/2_1_macros.tcl
write_def $rows_def
exec $::env(PYTHON) $::env(FLOW_DIR)/macro_place.py --def $rows_def --out $macro_tcl >@ stdout 2>@ stderr
source $macro_tcl

# Taps, with the halo that keeps rows off the macros. Row pieces in the bank
# channels are narrower than the tap step, and the end caps at both of their
# ends serve as their taps. Slivers between the backs of pairs are dropped.
tapcell -distance $::env(TAP_DISTANCE) \
  -row_min_width $::env(ROW_MIN_WIDTH) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Pins
set pin_tcl $::env(RESULTS_DIR)/2_1_pins.tcl
exec $::env(PYTHON) $::env(FLOW_DIR)/pin_place.py --def $rows_def --out $pin_tcl >@ stdout 2>@ stderr
source $pin_tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS)
write_stage 2_1_floorplan
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
