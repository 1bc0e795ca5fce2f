# Scan chains stitched by location: eight on clk, one on ring_clk

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_1_place_initial.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set through $iterm
        break
      }
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Scan flops by clock port; the spare flops stay off the chains
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port $inst
  dict set clock_of $inst $port
}
foreach port [dict keys $flops] {
  if {$port ni {clk ring_clk}} {
    error "[llength [dict get $flops $port]] scan flops are clocked from '$port', not from clk or ring_clk"
  }
}

# Synchronizer first stages: data from a flop on the other clock, through
# buffers or inverters at most. Each one is followed in its chain by its own
# second stage, the flop that its output feeds on the same clock.
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc data_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set second_stage {}
foreach inst [dict keys $clock_of] {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} continue
  set source [source_flop $data_net]
  if {![dict exists $clock_of $source] || [dict get $clock_of $source] eq [dict get $clock_of $inst]} continue
  dict set second_stage $inst ""
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} continue
  foreach next [data_loads $output_net] {
    if {[dict exists $clock_of $next] && [dict get $clock_of $next] eq [dict get $clock_of $inst]} {
      dict set second_stage $inst $next
    }
  }
}

# Order within one strip: north along its west half, back south along its east
# half, in bands of a few rows, so that both ends lie near the south pins.
proc strip_order {insts band} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [$box xMin] [$box yMin]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
    set keyed {}
    foreach point $part {
      lassign $point inst x y
      set row [expr {$direction * ($y / $band)}]
      set across [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $inst $row $across]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc chain_order {insts chains band} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst [[$inst getBBox] xMin]]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip {}
    foreach point [lrange $points $first $last] {
      lappend strip [lindex $point 0]
    }
    lappend result [strip_order $strip $band]
  }
  return $result
}

# Falling-edge flops go last, and synchronizer stages stay together
proc finish_chain {order second_stage} {
  set rising {}
  set falling {}
  foreach inst $order {
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $rising $falling]
  dict for {first second} $second_stage {
    if {$second eq "" || [lsearch -exact $order $first] < 0 || [lsearch -exact $order $second] < 0} continue
    set order [lsearch -all -inline -not -exact $order $second]
    set at [lsearch -exact $order $first]
    set order [linsert $order [expr {$at + 1}] $second]
  }
  set last [lindex $order end]
  if {[dict exists $second_stage $last]} {
    set order [linsert [lrange $order 0 end-2] end $last [lindex $order end-1]]
  }
  return $order
}

set band [expr {round(5.0 * $dbu)}]
set chains {}
foreach order [chain_order [dict get $flops clk] $::env(SCAN_CHAINS_CLK) $band] {
  lappend chains [list clk [finish_chain $order $second_stage]]
}
if {[dict exists $flops ring_clk]} {
  foreach order [chain_order [dict get $flops ring_clk] $::env(SCAN_CHAINS_RING_CLK) $band] {
    lappend chains [list ring_clk [finish_chain $order $second_stage]]
  }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first and last flop"]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $net
    }
  }

  # The scan output was tied low until now
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$index\] drives [[$iterm getInst] getName], not only the port"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  if {[llength [$port_net getBTerms]] > 1} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $scan_out connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_end_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set last [[lindex $order end] getLocation]
  $buffer setLocation [lindex $last 0] [lindex $last 1]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-9s %7d  %s %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
set paired [llength [lsearch -all -not -exact [dict values $second_stage] ""]]
puts $report "synchronizer first stages kept off chain ends: [dict size $second_stage], $paired followed by their second stage"
close $report

if {$index != $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_RING_CLK)} {
  error "stitched $index chains, not [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_RING_CLK)}]"
}
global_connect
write_stage 3_2_scan_stitch
