# Ports of the netlist view as {name direction msb lsb}, with msb and lsb empty for a single bit
proc netlist_ports {netlist module} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set start [string first "module $module " $text]
  set end [string first "endmodule" $text $start]
  if {$start < 0 || $end < 0} {
    error "no module $module in $netlist"
  }
  set ports {}
  set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);}
  foreach {line direction msb lsb names} [regexp -all -inline -line $pattern [string range $text $start $end]] {
    foreach name [split $names ,] {
      lappend ports [list [string trim $name] $direction $msb $lsb]
    }
  }
  if {![llength $ports]} {
    error "no ports found in $netlist"
  }
  return $ports
}

# The same ports, one entry a bit
proc netlist_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}
