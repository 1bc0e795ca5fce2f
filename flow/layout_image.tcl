# Picture of a layout from its DEF, without the power grid

foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells under one pixel high are not drawn, so a row gets a pixel and a half
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set resolution [expr {$row_height / double([$block getDbUnitsPerMicron]) / 1.5}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false}]

# Cells alone over exactly the die, for pictures that mark places on it
if {[info exists ::env(LAYOUT_CELLS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
