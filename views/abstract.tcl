# LEF abstract of the final layout

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDefUnits]

# The writer blocks every layer in use, implants and the power mesh included. Its pins are kept and its
# obstructions are written again below.
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < $start} {
  error "no obstruction section in $raw"
}

proc rect {box} {
  global units
  format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {double($value) / $units} }]
}

# Signal layers closed over the whole die
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lines {"  OBS"}
foreach layer $::env(VIEWS_SIGNAL_LAYERS) {
  lappend lines "    LAYER $layer ;" [rect $die_box]
}

# M8 straps as they are, so that the chip's own grid above the block keeps clear of them. M9 holds the supply
# pins and gets no obstruction.
foreach layer $::env(VIEWS_STRAP_LAYERS) {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend boxes [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {![llength $boxes]} {
    error "no straps on $layer"
  }
  lappend lines "    LAYER $layer ;" {*}[lsort -unique $boxes]
}
lappend lines "  END"

set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream [string range $text 0 $start]
puts $stream [join $lines \n]
puts -nonewline $stream [string range $text $end+1 end]
close $stream
file delete $raw
