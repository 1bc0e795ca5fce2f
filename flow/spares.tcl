# Spare clusters, fixed on the rows ahead of global placement

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Places from the rows, taps and macros of the floorplan
set rows_def $::env(RESULTS_DIR)/2_4_spares_rows.def
set plan $::env(RESULTS_DIR)/2_4_spares_plan.tsv
write_def $rows_def
exec $::env(PYTHON) $::env(FLOW_DIR)/spare_plan.py --def $rows_def --out $plan >@ stdout 2>@ stderr

set stream [open $plan]
gets $stream
set cells {}
while {[gets $stream line] >= 0} {
  lappend cells [split $line \t]
}
close $stream

# Cells, placed and fixed
set clusters {}
foreach cell $cells {
  lassign $cell cluster part kind index master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_${kind}_$index]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend clusters $cluster $inst
}

# Ties: every input on the cluster's tie-low output, the tie-high kept for a later change, outputs open.
# The flop's clock, data and scan pins are tied too, so it is on no clock net and no chain.
dict for {cluster insts} $clusters {
  set low [odb::dbNet_create $block ${cluster}_lo]
  set high [odb::dbNet_create $block ${cluster}_hi]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      } elseif {$pin eq "L"} {
        $iterm connect $low
      } elseif {$pin eq "H"} {
        $iterm connect $high
      }
    }
  }
}
global_connect

# Kept out of every repair, resizing, buffering and tree step, here and in the stepping's ECO
dict for {cluster insts} $clusters {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  [$block findNet ${cluster}_lo] setDoNotTouch 1
  [$block findNet ${cluster}_hi] setDoNotTouch 1
}

# Counts by kind and area
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area 0.0
foreach cell $cells {
  lassign $cell cluster part kind index master
  dict incr counts $kind
  set found [$db findMaster $master]
  set area [expr {$area + [$found getWidth] * [$found getHeight] / double($dbu * $dbu)}]
}
set parts {}
foreach cluster [dict keys $clusters] {
  set part [lindex [lsearch -inline -index 0 $cells $cluster] 1]
  dict incr parts $part
}
set report [open $::env(REPORTS_DIR)/2_4_spares.rpt w]
puts $report [format "spare clusters %d, cells %d, area %.1f um2" [dict size $clusters] [llength $cells] $area]
dict for {part count} $parts {
  puts $report [format "  %-8s %4d clusters" $part $count]
}
dict for {kind count} $counts {
  puts $report [format "  %-8s %4d cells" $kind $count]
}
close $report

write_stage 2_4_spares
