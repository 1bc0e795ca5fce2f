# Timing-driven global placement of the stitched netlist

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_constraints
check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt

# Timing weights the nets, but the netlist is left to the repair steps that
# follow: the placer's own repair passes added over 20,000 inverters and
# buffers, a quarter of which the setup repair then took out again.
# Mouths of the southern pair channels
# The southern banks' read pins and capture registers sit at the south end of
# each pair channel, and the drain's first mux stages gathered there at the
# full placement density. Their words run east over the banks on M6, the one
# horizontal layer there, and the mouth of one channel could not be routed
# (39 violations on M6, all in that window). A partial blockage there lets
# the placer put only part of its usual density there, so the stages spread
# north up the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    lappend south_banks [list [$box xMin] [$box xMax]]
  }
}
set mouth_top [expr {[$core yMin] + round($::env(CHANNEL_MOUTH_HEIGHT) * $dbu)}]
set mouth_blockages {}
foreach {west east} [lsort -integer -index 0 $south_banks] {
  set blockage [odb::dbBlockage_create $block [lindex $west 1] [$core yMin] [lindex $east 0] $mouth_top]
  $blockage setMaxDensity $::env(CHANNEL_MOUTH_DENSITY)
  lappend mouth_blockages $blockage
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# The detailed placer takes a blockage for a hole in the rows, which the end
# caps there then fall into, so the blockages go once the cells are spread.
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
write_stage 3_3_place_global
