# Picture of the fix's corner of the die: the wires of the nets it routed, over the cells

foreach lef $::env(FLOW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The box around the spares that the fix wired, with a margin
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach net [$block getNets] {
  if {![string match fix_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "fix_image: no fix_* net in $::env(LAYOUT_DEF)"
}
set margin [expr {5 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

# Only the nets that the fix routed keep their wires in the picture
set stream [open $::env(FIX_NETS)]
set routed {}
foreach name [split [string trim [read $stream]] \n] {
  dict set routed $name 1
}
close $stream
foreach net [$block getNets] {
  if {![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $area -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} $::env(LAYOUT_IMAGE)
