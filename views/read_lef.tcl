# Read-back of the LEF abstract: every port of the netlist view as a pin on its edge, supplies on M9 and
# obstructions on the signal layers

source [file join [file dirname [info script]] ports.tcl]

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set design $::env(DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $::env(VIEWS_LEF)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set faults {}

# Edges from the floorplan: streams by interface, the clock at the southwest corner, test pins on the south
set edges {
  pusch0_* W pusch1_* W ref_* W
  pucch_* N srs_* N desc_* N ring_clk N ring_in_* N ring_out_* N
  ifft_* E
  clk S rst_n S ring_rst_n S test_mode S scan_en S scan_in* S scan_out* S
}
set southwest_reach [expr {5.0 * $units}]

proc edge_of {box} {
  global width height
  if {[$box xMin] == 0} { return W }
  if {[$box xMax] == $width} { return E }
  if {[$box yMin] == 0} { return S }
  if {[$box yMax] == $height} { return N }
  return inside
}

set bits [netlist_bits [netlist_ports $::env(VIEWS_NETLIST) $design]]
set counts {W 0 N 0 E 0 S 0}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $shapes]} {
    lappend faults "pin $name has no shape"
    continue
  }
  set kind [$mterm getSigType]
  if {$kind in {POWER GROUND}} {
    foreach box $shapes {
      if {[[$box getTechLayer] getName] ne $::env(VIEWS_SUPPLY_LAYER)} {
        lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set supplies $name [llength $shapes]
    continue
  }
  if {![dict exists $bits $name]} {
    lappend faults "pin $name is not a port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $bits $name]} {
    lappend faults "pin $name is $direction in the LEF and [dict get $bits $name] in the netlist"
  }
  dict unset bits $name
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  foreach box $shapes {
    set layer [[$box getTechLayer] getName]
    set edge [edge_of $box]
    if {$layer ni $::env(VIEWS_PIN_LAYERS)} {
      lappend faults "pin $name is on $layer"
    } elseif {$edge ne $expected} {
      lappend faults "pin $name is on edge $edge, the floorplan has [expr {$expected eq {} ? {none} : $expected}]"
    } elseif {$name eq "clk" && [$box xMax] > $southwest_reach} {
      lappend faults "pin clk at x [expr {[$box xMin] / double($units)}] is not at the southwest corner"
    }
  }
  if {$edge eq $expected} {
    dict incr counts $edge
  }
}
foreach name [dict keys $bits] {
  lappend faults "port $name has no pin"
}
foreach name {VDD VSS} {
  if {![dict exists $supplies $name]} {
    lappend faults "no supply pin $name"
  }
}

set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer $::env(VIEWS_SIGNAL_LAYERS) {
  if {![dict exists $obstructed $layer]} {
    lappend faults "no obstruction on $layer"
  }
}
if {[dict exists $obstructed $::env(VIEWS_SUPPLY_LAYER)]} {
  lappend faults "obstructions on $::env(VIEWS_SUPPLY_LAYER) cover the supply pins"
}

puts [format "LEF %s: %.2f x %.2f um, signal pins by edge %s, supply pins %s, obstructions by layer %s" \
  $design [expr {$width / double($units)}] [expr {$height / double($units)}] $counts $supplies $obstructed]
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "LEF read-back: [llength $faults] faults"
}
puts "LEF read-back: pass"
