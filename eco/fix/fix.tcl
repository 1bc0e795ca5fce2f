# Metal-only fix on the stepping's routed database: the gates of eco/fix/change.txt on free spare cells

set flow_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
read_db $::env(FIX_START_DB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router's own check of the routed design, where the place-and-route
# program's hooks give none
if {![llength [info commands route_check]]} {
  proc route_check {report} {
    drt::check_drc -output_file $report
  }
}

# Spare kinds by master, and the input pins in the order that change.txt gives them
set spare_kinds {
  INVx2 inv BUFx2 buf NAND2x1 nand2 NOR2x1 nor2 AND3x1 and3 OR3x1 or3 AOI22x1 aoi22 OAI22x1 oai22 XOR2x1 xor2
  SDFHx1 flop TIEHIx1 tiehi TIELOx1 tielo
}
set function_kinds {
  INV inv BUF buf NAND2 nand2 NOR2 nor2 AND2 and3 AND3 and3 OR2 or3 OR3 or3 AOI22 aoi22 OAI22 oai22 XOR2 xor2
}
set kind_inputs {
  inv {A} buf {A} nand2 {A B} nor2 {A B} and3 {A B C} or3 {A B C} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}
  xor2 {A B}
}
# A three-input spare doing a two-input function takes its second input
# twice, which needs no route to a tie cell
set doubled {AND2 OR2}

proc fail {message} {
  error "fix: $message"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares by cluster, found by name and master
set spares {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+_y\d+)_} [$inst getName] -> cluster]} continue
  set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  if {![dict exists $spare_kinds $master]} {
    fail "spare [$inst getName] is a $master, which no cluster holds"
  }
  set kind [dict get $spare_kinds $master]
  dict lappend clusters $cluster $inst
  if {$kind in {tiehi tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ties $cluster $kind [$iterm getNet]
      }
    }
    continue
  }
  dict set spares [$inst getName] [dict create kind $kind cluster $cluster inst $inst used 0]
}
puts "fix: [dict size $clusters] spare clusters, [dict size $spares] spare gates"
if {![dict size $spares]} {
  fail "no spare cells in [file tail $::env(FIX_START_DB)]"
}

# A spare is free while every input sits on its cluster's tie-low net and its output drives nothing
proc spare_free {name} {
  global spares ties
  set inst [dict get $spares $name inst]
  set low [dict get $ties [dict get $spares $name cluster] tielo]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net ne $low} {
      return 0
    }
  }
  return 1
}

# Registers by their RTL name, which the netlist extends with the flop's kind after a '$'
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register_pin {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    fail "no register $register in the stepping's netlist"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "register $register has no net on $pin"
  }
  return $iterm
}

proc find_instance {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no instance $name in the stepping's netlist"
}

# Wires on the frozen layers stay as they are: no touched net may have any
set frozen_layers $::env(FIX_FROZEN_LAYERS)
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    dict set layers [[$via getBottomLayer] getName] 1
    dict set layers [[$via getTopLayer] getName] 1
  }
  return [dict keys $layers]
}

# A net is clean when no wire of it lies on a frozen layer
proc clean {net} {
  global frozen_layers
  foreach layer [wire_layers $net] {
    if {$layer in $frozen_layers} {
      return 0
    }
  }
  return 1
}

# Copies of a net's signal through its buffers and inverters, each as
# {net inverted depth}.
proc copies {net pattern} {
  set found [list [list $net 0 0]]
  set level [list [list $net 0]]
  for {set depth 1} {[llength $level] && $depth < 12} {incr depth} {
    set next {}
    foreach entry $level {
      lassign $entry candidate inverted
      foreach iterm [$candidate getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp $pattern $master]} continue
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $flip]
            lappend found [list [$output getNet] $flip $depth]
          }
        }
      }
    }
    set level $next
  }
  return $found
}

proc driver_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# The root net of a signal of change.txt, whether it is taken inverted, and
# how a copy is chosen, before any edit
proc root {signal} {
  global block
  switch -regexp -matchvar parts -- $signal {
    {^d:(.+)$} {
      set iterm [register_pin [lindex $parts 1] D]
      return [list [$iterm getNet] 0 own]
    }
    {^qn:(.+)$} {
      set iterm [register_pin [lindex $parts 1] QN]
      return [list [$iterm getNet] 0 nearest]
    }
    {^(pin|not):(.+)/(\w+)$} {
      set inst [find_instance [lindex $parts 2]]
      set iterm [$inst findITerm [lindex $parts 3]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$signal has no net"
      }
      return [list [$iterm getNet] [expr {[lindex $parts 1] eq "not"}] nearest]
    }
    {^port:(.+)$} {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no input port [lindex $parts 1]"
      }
      return [list [$bterm getNet] 0 port]
    }
  }
  fail "cannot resolve $signal"
}

# A signal is read from the clean copy of the right polarity nearest to the
# registers that the change drives in its area, a port's behind its input
# buffer. No new branch then joins a wire on a frozen layer, such as a port's
# or a reset tree's trunk on M6 and M7.
proc resolve {signal target} {
  lassign [root $signal] net inverted choice
  if {$choice eq "own"} {
    return [list $net [driver_cells $net]]
  }
  set pattern {^(BUF|HB|INV)}
  if {$choice eq "port"} {
    set port_place $target
    if {![llength $port_place]} {
      set port_place [location [[lindex [$net getITerms] 0] getInst]]
    }
  }
  set best {}
  set best_score {}
  foreach entry [copies $net $pattern] {
    lassign $entry candidate flip depth
    if {$flip != $inverted || ![clean $candidate]} continue
    if {$choice eq "port" && $depth == 0} continue
    # A port's signal is read nearest to its input buffer, where the change's
    # decode sits beside the ports, and once the spares are chosen, nearest to
    # the spares that read it. A hold buffer counts four times its distance:
    # its weak drive passed 80 ps with a 12 um branch on the first spare base.
    set place [expr {$choice eq "port" ? $port_place : $target}]
    set score 0
    foreach cell [driver_cells $candidate] {
      lassign [location $cell] x y
      set score [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$choice eq "port" && [string match HB* [[$cell getMaster] getName]]} {
        set score [expr {4 * $score}]
      }
    }
    if {$best eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    fail "no clean net carries $signal"
  }
  if {$best ne $net} {
    puts "fix: $signal is read from [$best getName]"
  }
  return [list $best [driver_cells $best]]
}

# Change
set gates {}
set stream [open $::env(FIX_CHANGE)]
foreach line [split [read $stream] \n] {
  set words [regsub {#.*} $line {}]
  if {![llength $words]} continue
  lassign $words keyword name function area output
  if {$keyword ne "gate" || ![dict exists $function_kinds $function]} {
    fail "cannot read change line: $line"
  }
  dict set gates $name [dict create function $function area $area output $output inputs [lrange $words 5 end]]
}
close $stream
puts "fix: [dict size $gates] gates in [file tail $::env(FIX_CHANGE)]"

# Every anchor is resolved on the unchanged database, so d:REGISTER reads the
# register's old D net. The registers that each area's gates drive give the
# area's place, which picks among copies of the other signals.
set signals {}
set area_places {}
dict for {name gate} $gates {
  set output [dict get $gate output]
  if {[regexp {^d:(.+)$} $output -> register]} {
    dict set signals $output [resolve $output {}]
    dict lappend area_places [dict get $gate area] [location [[register_pin $register D] getInst]]
  }
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
dict for {name gate} $gates {
  foreach signal [dict get $gate inputs] {
    if {[regexp {^(n:|[01]$)} $signal] || [dict exists $signals $signal]} continue
    set target {}
    if {![string match port:* $signal]} {
      set target [mean [dict get $area_places [dict get $gate area]]]
    }
    dict set signals $signal [resolve $signal $target]
  }
}

# Each gate's place is the mean of the cells it connects to; gates that only
# connect to other new gates take the mean of those, found in a few passes
set places {}
dict for {name gate} $gates {
  set points {}
  foreach signal [concat [list [dict get $gate output]] [dict get $gate inputs]] {
    if {![dict exists $signals $signal]} continue
    foreach inst [lindex [dict get $signals $signal] 1] {
      lappend points [location $inst]
    }
  }
  if {[llength $points]} {
    dict set places $name $points
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name gate} $gates {
    if {[dict exists $places $name]} continue
    set points {}
    dict for {other other_gate} $gates {
      if {![dict exists $places $other]} continue
      set linked [expr {[dict get $other_gate output] in [dict get $gate inputs] ||
                        [dict get $gate output] in [dict get $other_gate inputs]}]
      if {$linked} {
        lappend points {*}[dict get $places $other]
      }
    }
    if {[llength $points]} {
      dict set places $name $points
    }
  }
}

# Nearest free spare of each gate's kind, gates with the most anchors first.
# Two more passes move each gate to the free spare nearest the mean of its
# anchors and of the spares that its linked gates took.
proc nearest_spare {kind x y} {
  global spares
  set best {}
  set best_distance {}
  dict for {spare entry} $spares {
    if {[dict get $entry kind] ne $kind || [dict get $entry used] || ![spare_free $spare]} continue
    lassign [location [dict get $entry inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc linked_spares {name} {
  global gates mapping spares
  set gate [dict get $gates $name]
  set points {}
  dict for {other other_gate} $gates {
    if {$other eq $name || ![dict exists $mapping $other]} continue
    if {[dict get $other_gate output] in [dict get $gate inputs] ||
        [dict get $gate output] in [dict get $other_gate inputs]} {
      lappend points [location [dict get $spares [dict get $mapping $other spare] inst]]
    }
  }
  return $points
}
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::places $a]] - [llength [dict get $::places $b]]}
}}} [dict keys $places]]
set mapping {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $order {
    set kind [dict get $function_kinds [dict get $gates $name function]]
    if {$pass > 0} {
      dict set spares [dict get $mapping $name spare] used 0
    }
    lassign [mean [concat [dict get $places $name] [linked_spares $name]]] x y
    lassign [nearest_spare $kind $x $y] best best_distance
    if {$best eq ""} {
      fail "no free $kind spare for $name"
    }
    dict set spares $best used 1
    dict set mapping $name [dict create spare $best distance [expr {double($best_distance) / $dbu}]]
  }
}

# The nearest spares can leave a gate far from the spare that it drives or
# reads, once a cluster runs out of a kind. A local search then moves the gate
# with the worst load, the longest wire on its output or from an input's
# driver in units of the driver's reach, to the free spare that most lowers
# the worst load among it and its linked gates. The reach at 80 ps is about
# 60 um for the x2 inverter and buffer and 25 um for the x1 gates; the change
# reads the layout's nets through x2 tap buffers, a port's from an x1 copy.
set linked {}
set readers {}
dict for {name gate} $gates {
  dict set linked $name {}
  dict set readers $name {}
  dict for {other other_gate} $gates {
    if {$other eq $name} continue
    if {[dict get $other_gate output] in [dict get $gate inputs] ||
        [dict get $gate output] in [dict get $other_gate inputs]} {
      dict lappend linked $name $other
    }
    if {[dict get $gate output] in [dict get $other_gate inputs]} {
      dict lappend readers $name $other
    }
  }
}
set spare_places {}
dict for {spare entry} $spares {
  dict set spare_places $spare [location [dict get $entry inst]]
}
set reach_um {inv 60.0 buf 60.0}
proc reach_of {kind} {
  global reach_um dbu
  return [expr {([dict exists $reach_um $kind] ? [dict get $reach_um $kind] : 25.0) * $dbu}]
}
# Fixed ends of each gate: the register whose D it drives, and the drivers of
# the layout's nets that it reads with their reach
set fixed_loads {}
set fixed_drivers {}
dict for {name gate} $gates {
  dict set fixed_loads $name {}
  dict set fixed_drivers $name {}
  if {[regexp {^d:(.+)$} [dict get $gate output] -> register]} {
    dict lappend fixed_loads $name [location [[register_pin $register D] getInst]]
  }
  foreach signal [dict get $gate inputs] {
    if {![dict exists $signals $signal]} continue
    set reach [expr {[string match qn:* $signal] || [string match pin:* $signal] || [string match not:* $signal] ?
                     [reach_of buf] : [reach_of nand2]}]
    foreach cell [lindex [dict get $signals $signal] 1] {
      dict lappend fixed_drivers $name [list [location $cell] $reach]
    }
  }
}
proc distance_to {point x y} {
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}
proc gate_span {name} {
  global mapping readers spare_places fixed_loads fixed_drivers gates function_kinds linked
  lassign [dict get $spare_places [dict get $mapping $name spare]] x y
  set reach [reach_of [dict get $function_kinds [dict get $gates $name function]]]
  set worst 0.0
  set loads [dict get $fixed_loads $name]
  foreach other [dict get $readers $name] {
    lappend loads [dict get $spare_places [dict get $mapping $other spare]]
  }
  foreach point $loads {
    set worst [expr {max($worst, [distance_to $point $x $y] / double($reach))}]
  }
  foreach entry [dict get $fixed_drivers $name] {
    lassign $entry point driver_reach
    set worst [expr {max($worst, [distance_to $point $x $y] / double($driver_reach))}]
  }
  # wires from the gates that drive this one, in their reach
  foreach other [dict get $linked $name] {
    if {$other ni [dict get $readers $name]} {
      set other_reach [reach_of [dict get $function_kinds [dict get $gates $other function]]]
      set point [dict get $spare_places [dict get $mapping $other spare]]
      set worst [expr {max($worst, [distance_to $point $x $y] / double($other_reach))}]
    }
  }
  return $worst
}
proc local_span {name} {
  global linked
  set worst [gate_span $name]
  foreach other [dict get $linked $name] {
    set worst [expr {max($worst, [gate_span $other])}]
  }
  return $worst
}
set settled {}
for {set step 0} {$step < 200} {incr step} {
  set worst_name {}
  set worst_span -1
  dict for {name -} $mapping {
    if {[dict exists $settled $name]} continue
    set span [gate_span $name]
    if {$span > $worst_span} {
      set worst_name $name
      set worst_span $span
    }
  }
  if {$worst_name eq ""} break
  set kind [dict get $function_kinds [dict get $gates $worst_name function]]
  set current [dict get $mapping $worst_name spare]
  set best $current
  set best_span [local_span $worst_name]
  dict set spares $current used 0
  lassign [mean [concat [dict get $places $worst_name] \
    [lmap other [dict get $linked $worst_name] {dict get $spare_places [dict get $mapping $other spare]}]]] x y
  set candidates {}
  dict for {spare entry} $spares {
    if {[dict get $entry kind] ne $kind || [dict get $entry used] || ![spare_free $spare]} continue
    lassign [dict get $spare_places $spare] sx sy
    lappend candidates [list $spare [expr {abs($sx - $x) + abs($sy - $y)}]]
  }
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 24] {
    dict set mapping $worst_name spare [lindex $candidate 0]
    set span [local_span $worst_name]
    if {$span < $best_span} {
      set best [lindex $candidate 0]
      set best_span $span
    }
  }
  dict set mapping $worst_name spare $best
  dict set spares $best used 1
  if {$best eq $current} {
    dict set settled $worst_name 1
  } else {
    lassign [dict get $spare_places $best] sx sy
    lassign [mean [dict get $places $worst_name]] px py
    dict set mapping $worst_name distance [expr {double(abs($sx - $px) + abs($sy - $py)) / $dbu}]
  }
}
set longest 0
dict for {name -} $mapping {
  set longest [expr {max($longest, [gate_span $name])}]
}
puts [format "fix: spares chosen in %d steps, worst wire %.2f of its driver's reach" $step $longest]

# Each port's signal is read again from the copy nearest to the spares that read it
dict for {signal entry} $signals {
  if {![string match port:* $signal]} continue
  set points {}
  dict for {name gate} $gates {
    if {$signal in [dict get $gate inputs]} {
      lappend points [dict get $spare_places [dict get $mapping $name spare]]
    }
  }
  dict set signals $signal [resolve $signal [mean $points]]
}

# Edits: new nets first, then each spare's inputs and output
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block fix_$name]
  if {$net eq "NULL"} {
    fail "net fix_$name exists already"
  }
  $net setSigType SIGNAL
  return $net
}
set touched {}
set untouchable {}
set nets {}

# Rewire a spare's pin from its current net to another, dont_touch aside
proc rewire {iterm net} {
  global touched untouchable
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set untouchable [$old getName] 1
    }
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set untouchable [$net getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Every register QN and pin net that the change reads gets a spare BUFx2 at
# the free spare nearest to its driver, and the change's gates read the
# buffer. A port's copies are read directly, and a register's old D net by the
# one gate that takes over its D pin.
# Weak drivers such as a register's QN or a hold buffer, with the wire to
# spares 10 to 30 um away, otherwise passed 80 ps: on the first spare base
# the QN of u_desc_engine.range_valid[2] went from 50 to 116 ps at SS.
# A port whose only clean copies sit behind hold buffers is tapped too: on
# release 1.7's stepping ring_in_data[34] read from an HB1 reached 160 ps.
set taps {}
dict for {signal entry} $signals {
  if {[string match d:* $signal]} continue
  lassign $entry net cells
  if {[string match port:* $signal]
      && ![llength [lsearch -all -inline -glob [lmap cell $cells {[$cell getMaster] getName}] HB*]]} continue
  lassign [mean [lmap cell [driver_cells $net] {location $cell}]] x y
  lassign [nearest_spare buf $x $y] spare distance
  if {$spare eq ""} {
    fail "no free buf spare to tap $signal"
  }
  dict set spares $spare used 1
  set inst [dict get $spares $spare inst]
  $inst setDoNotTouch 0
  set tap [new_net tap_[dict size $taps]]
  rewire [$inst findITerm A] $net
  rewire [$inst findITerm Y] $tap
  $inst setDoNotTouch 1
  dict set taps $signal [dict create spare $spare net $tap distance [expr {double($distance) / $dbu}]]
  dict set signals $signal [list $tap [list $inst]]
}
puts "fix: [dict size $taps] nets of the layout read through spare buffers"
dict for {name gate} $gates {
  set output [dict get $gate output]
  if {[string match n:* $output]} {
    dict set nets $output [new_net [string range $output 2 end]]
  } else {
    dict set nets $output [new_net $name]
  }
}
dict for {name gate} $gates {
  set spare [dict get $mapping $name spare]
  set inst [dict get $spares $spare inst]
  set cluster [dict get $spares $spare cluster]
  set kind [dict get $spares $spare kind]
  $inst setDoNotTouch 0
  set inputs [dict get $gate inputs]
  if {[dict get $gate function] in $doubled} {
    lappend inputs [lindex $inputs end]
  }
  foreach pin [dict get $kind_inputs $kind] signal $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set untouchable [$old getName] 1
    }
    switch -regexp -- $signal {
      {^0$} { set net [dict get $ties $cluster tielo] }
      {^1$} { set net [dict get $ties $cluster tiehi] }
      {^n:} { set net [dict get $nets $signal] }
      default { set net [lindex [dict get $signals $signal] 0] }
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set untouchable [$net getName] 1
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  set output [dict get $gate output]
  set net [dict get $nets $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
  dict set touched [$net getName] 1
  # a register's D pin leaves its old net for the gate's output
  if {[regexp {^d:(.+)$} $output -> register]} {
    set d [register_pin $register D]
    dict set touched [[$d getNet] getName] 1
    $d disconnect
    $d connect $net
  }
  $inst setDoNotTouch 1
}

dict for {name -} $untouchable {
  [$block findNet $name] setDoNotTouch 1
}

# Inputs left on a net without a driver go to the tie-low of the nearest
# cluster. The change as written leaves none, and the log gives the count.
proc nearest_tie_low {inst} {
  global ties spares
  lassign [location $inst] x y
  set best {}
  set best_distance {}
  dict for {spare entry} $spares {
    lassign [location [dict get $entry inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [dict get $ties [dict get $entry cluster] tielo]
      set best_distance $distance
    }
  }
  return $best
}
set tied 0
dict for {name -} [dict create {*}$touched] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers} continue
  foreach iterm [$net getITerms] {
    set low [nearest_tie_low [$iterm getInst]]
    $iterm disconnect
    $iterm connect $low
    dict set touched [$low getName] 1
    incr tied
  }
}
puts "fix: $tied inputs left without a driver tied low"

# Spares used, with the distance from the gate's place to the spare and the
# longest reach of the spare's output to a load
proc output_reach {inst} {
  global dbu
  lassign [location $inst] x y
  set reach 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [location [$load getInst]] lx ly
      set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
    }
  }
  return [expr {double($reach) / $dbu}]
}
set stream [open $::env(REPORTS_DIR)/fix_spares.tsv w]
puts $stream "gate\tfunction\tarea\tspare\tcell\tcluster\tdistance_um\treach_um"
dict for {name entry} $mapping {
  set spare [dict get $entry spare]
  set inst [dict get $spares $spare inst]
  puts $stream [join [list $name [dict get $gates $name function] [dict get $gates $name area] $spare \
    [[$inst getMaster] getName] [dict get $spares $spare cluster] [format %.1f [dict get $entry distance]] \
    [format %.1f [output_reach $inst]]] \t]
}
dict for {signal entry} $taps {
  set spare [dict get $entry spare]
  set inst [dict get $spares $spare inst]
  puts $stream [join [list "tap $signal" BUF tap $spare [[$inst getMaster] getName] [dict get $spares $spare cluster] \
    [format %.1f [dict get $entry distance]] [format %.1f [output_reach $inst]]] \t]
}
close $stream

# Only the touched nets are routed again, on the layers below the frozen ones
set stream [open $::env(REPORTS_DIR)/fix_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set new_nets 0
set tie_nets 0
dict for {name -} $touched {
  if {[string match fix_* $name]} {
    incr new_nets
  } elseif {[regexp {^spare_x\d+_y\d+_(lo|hi)$} $name]} {
    incr tie_nets
  }
}
puts "fix: [dict size $touched] nets touched: $new_nets new, $tie_nets spare ties,\
  [expr {[dict size $touched] - $new_nets - $tie_nets}] of the layout read or taken over"
global_route -start_incremental
set kept {}
dict for {name -} $touched {
  set net [$block findNet $name]
  keep_net_layers $name $::env(FIX_ROUTING_LAYERS)
  foreach layer [wire_layers $net] {
    if {$layer in $frozen_layers} {
      lappend kept $name
      break
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $kept]} {
  fail "touched nets with wires on frozen layers: $kept"
}
global_route -end_incremental

# The router moves other nets' wires to make way, the clock's too. Every
# other net near the touched ones is held: its wires are copied as special
# wires, which the router takes as fixed, and the copies go after the route.
proc hold_wires {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set origin [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
  }
  $net setSpecial
}
proc release_wires {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set reach [expr {round($::env(FIX_HOLD_REACH) * $dbu)}]
set xs {}
set ys {}
dict for {name -} $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  set box [[$net getWire] getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  lappend near $net
}
puts "fix: [llength $near] nets near the touched ones are held while the router runs"

# Violations left by a route, and the touched nets in them
proc route_violations {report} {
  global touched
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach name [regexp -all -inline {net:\S+} $text] {
    set name [string range $name 4 end]
    if {[dict exists $touched $name]} {
      dict set nets $name 1
    }
  }
  return [list [regexp -all {violation type:} $text] [dict keys $nets]]
}

for {set round 1} {$round <= 3} {incr round} {
  foreach net $near {
    hold_wires $net
  }
  set start [clock milliseconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -verbose 1
  puts [format "fix: detailed route, round %d: %.1f s" $round [expr {([clock milliseconds] - $start) / 1000.0}]]
  foreach net $near {
    release_wires $net
  }
  route_check $::env(REPORTS_DIR)/fix_route_check.rpt
  lassign [route_violations $::env(REPORTS_DIR)/fix_route_check.rpt] count nets
  puts "fix: round $round leaves $count violations, on touched nets [join $nets { }]"
  if {!$count} break
  # the touched nets in the violations are routed again from scratch
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
if {$count} {
  fail "$count routing violations left after $round rounds, see fix_route_check.rpt"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
