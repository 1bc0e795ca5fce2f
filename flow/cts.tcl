# Scan enable tree, clock trunk, leaf trees and the SRAM clock buffers

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Splits a list of {x y item} at the median of its longer side until no part
# holds more than size entries
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach point $group {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Port buffers
# Every port that switches meets a buffer first. The ports under case
# analysis (scan_en and test_mode) are left out by the command, so test_mode
# gets its buffer here and scan_en at the root of its tree below.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_port -net_name test_mode_port

# The ring's inputs stay below M6 behind their buffers. A metal-only fix reads
# them there and reroutes what it touches on M2 to M5 alone, and the router
# took some of these 25 um nets up to the frozen layers.
foreach port [get_ports ring_in_*] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          keep_net_layers [[$output getNet] getName] M2-M5
        }
      }
    }
  }
}

# Scan enable tree
# Placement's repair left scan_en as a chain of about 900 buffers 24 deep. It
# is taken out and rebuilt level by level: groups of nearby loads, each behind
# one buffer at its centre, until the port drives a handful.
set scan_enable [$block findNet scan_en]
set chain_buffers {}
set frontier [list $scan_enable]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend chain_buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
if {[llength $chain_buffers]} {
  remove_buffers $chain_buffers
}
puts "scan enable: [llength $chain_buffers] buffers removed"

# Loads per buffer and the buffer, level by level from the scan flops up
set scan_enable_levels {
  24 BUFx4f_ASAP7_75t_L
  12 BUFx8_ASAP7_75t_L
  6 BUFx12f_ASAP7_75t_L
  4 BUFx16f_ASAP7_75t_L
}
set level 0
foreach {size cell} $scan_enable_levels {
  incr level
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [iterm_place $iterm] [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set index 0
  foreach group [split_groups $loads $size] {
    set pins [lmap point $group {get_pins [lindex $point 2]}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [group_centre $group] \
      -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index
    incr index
  }
  puts "scan enable: level $level, $index buffers"
}
set scan_enable_port [$block findBTerm scan_en]
insert_buffer -net scan_en -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name scan_enable_root -net_name scan_enable_root \
  -location [list [expr {[[$scan_enable_port getBBox] xCenter] / double($dbu)}] [expr {$core_y0 + 2.0}]]
detailed_placement

# SRAM clock gates
# Each SRAM's clock pin hangs on its own gate. A macro clock pin on a leaf net
# would break the clock transition limit, so the gates leave the clock net
# here and are fed from above the register tree once it stands.
set clock_net [$block findNet clk]
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clock_pins $iterm
      lappend sram_gates $inst
      [$inst findITerm CLK] disconnect
    }
  }
}
puts "SRAM clock gates taken off the clock net: [llength $sram_gates]"

# Regions of the floorplan from the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set bank_west 1e9
set bank_east 0
set south_top 0
set north_bottom 1e9
foreach bank $banks {
  set box [$bank getBBox]
  set bank_west [expr {min($bank_west, [$box xMin] / double($dbu))}]
  set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
  if {[$box yMin] / double($dbu) < ($core_y0 + $core_y1) / 2} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    lappend south_row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}
set middle_y [expr {($south_top + $north_bottom) / 2}]

# Each pair's channel, and the east strip
set columns {}
set south_row [lsort -real -index 0 $south_row]
foreach {west east} $south_row {
  lappend columns [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
lappend columns [expr {($bank_east + $core_x1) / 2}]

# Trunk
# Large buffers from the pin to a hub at the west end of the middle channel.
# From there one branch feeds four taps in the west region and the other
# the taps in the pair channels and the east strip, each at the height of the
# middle channel. Both branches have the same number of stages.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_master [$db findMaster $trunk_cell]
set trunk_nets {}
set trunk_cells {}
proc trunk_buffer {name x y input_net} {
  global block dbu trunk_master trunk_nets trunk_cells
  set inst [odb::dbInst_create $block $trunk_master $name]
  set width [$trunk_master getWidth]
  set height [$trunk_master getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend trunk_nets $output_net
  lappend trunk_cells $name
  return $output_net
}

set clock_port [$block findBTerm clk]
lassign [list [expr {[[$clock_port getBBox] xCenter] / double($dbu)}] [expr {[[$clock_port getBBox] yCenter] / double($dbu)}]] pin_x pin_y
set west_x [expr {($core_x0 + $bank_west) / 2}]
set east_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]

# The trunk's wires are drawn at the least width of M6 and M7, about 12 ohm/um, whatever width their rule asks.
# With the hub at the west end of the banks, the east branch's input lay 115 um away and read 68 ps at SS, over
# the 60 ps clock limit. The hub now stands halfway between the branches, about 80 um from each, and the
# first channel's tap, which it passes, hangs on its net.
set hub_x [expr {($west_x + $east_x) / 2}]

# The root stands at the pin. About 230 um of wire lie between it and the
# hub, too much for one stage within the 60 ps clock slew limit, so a feed
# buffer halfway takes the hub and the clock gates' branch.
set root_x [expr {max($pin_x, $core_x0 + 2.0)}]
set root_y [expr {$core_y0 + 2.0}]
set root [trunk_buffer clock_trunk_root $root_x $root_y $clock_net]
set feed [trunk_buffer clock_trunk_feed [expr {($root_x + $hub_x) / 2}] [expr {($root_y + $middle_y) / 2}] $root]
set hub [trunk_buffer clock_trunk_hub $hub_x $middle_y $feed]
set west_branch [trunk_buffer clock_trunk_west $west_x $middle_y $hub]
set east_branch [trunk_buffer clock_trunk_east $east_x $middle_y $hub]

# The FIFOs' clock gates hang on a tap of their own at their centre, fed
# ahead of the hub. Each drives a whole entry, over a hundred flops, so a
# tree stands behind it, and the registers behind the gates take every input
# port, whose hold counts from the mean clock arrival, so they must not come
# late. Every other gate drives a cluster of 32 flops or fewer, stands where
# a leaf buffer would, and is a sink of the tap nearest to it like a register.
set gates {}
set tree_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0} continue
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 40} {
    lappend gates [concat [iterm_place [$inst findITerm CLK]] $inst]
    lappend tree_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}
puts "clock gates: [llength $tree_gates] with a tree behind, [llength $leaf_gates] driving their flops"

# A leaf gate drives its registers over one wire, with no buffer below it.
# The crossbar's data registers of one bank and lane lie in a column along
# the bank, up to 82 um tall, and unsplit the far ends of such nets read up
# to 62 ps at SS on sign-off's extraction, over the 60 ps clock limit. A gate whose
# registers spread over more than this span, in x plus y, is split: a copy of
# it, on the same clock, enable and scan enable, takes the half of the
# registers across the median of the longer side. Both stay sinks of a tap,
# so the registers keep the same number of stages.
set leaf_gate_span 50.0
set split_gates {}
foreach inst $leaf_gates {
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [iterm_place $iterm] [list $iterm]]
    }
  }
  set xs [lmap point $sinks {lindex $point 0}]
  set ys [lmap point $sinks {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $leaf_gate_span || [llength $sinks] < 2} continue
  lassign [split_groups $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach point $moved {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setPlacementStatus PLACED
  lappend split_gates $copy
  puts [format "leaf gate %s: registers over %.1f um, %d of %d moved to %s" [$inst getName] $span \
    [llength $moved] [llength $sinks] [$copy getName]]
}
set leaf_gates [concat $leaf_gates $split_gates]
puts "leaf gates split: [llength $split_gates]"

# Placement pulls a leaf gate towards its enable's driver, away from its
# registers, so each is moved to their centre.
foreach inst $leaf_gates {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [iterm_place $iterm]
    }
  }
  lassign [group_centre $sinks] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement
set west_limit [expr {$bank_west - 3.0}]
lassign [group_centre $gates] gate_x gate_y
set gate_branch [trunk_buffer clock_trunk_gates [expr {($root_x + $gate_x) / 2}] [expr {($root_y + $gate_y) / 2}] $feed]
set gate_tap [trunk_buffer clock_tap_gates $gate_x $gate_y $gate_branch]

# Taps: a two by two grid over the west region, one per column elsewhere
set taps {}
set tap_index 0
foreach fraction_y {0.25 0.75} {
  foreach fraction_x {0.25 0.75} {
    set x [expr {$core_x0 + $fraction_x * ($bank_west - $core_x0)}]
    set y [expr {$core_y0 + $fraction_y * ($core_y1 - $core_y0)}]
    lappend taps [list west $x $y [trunk_buffer clock_tap_$tap_index $x $y $west_branch]]
    incr tap_index
  }
}
foreach x $columns {
  set branch [expr {$x == [lindex $columns 0] ? $hub : $east_branch}]
  lappend taps [list column $x $middle_y [trunk_buffer clock_tap_$tap_index $x $middle_y $branch]]
  if {$branch eq $hub} {
    set hub_tap clock_tap_${tap_index}_out
  }
  incr tap_index
}

# Sinks to the taps: west of the banks by quadrant, elsewhere by the nearest column
set tap_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [lsearch -exact $trunk_cells [[$iterm getInst] getName]] >= 0} continue
  if {[lsearch -exact $tree_gates [$iterm getInst]] >= 0} {
    $iterm disconnect
    $iterm connect $gate_tap
    dict incr tap_loads [$gate_tap getName]
    continue
  }
  lassign [iterm_place $iterm] x y
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap kind tap_x tap_y net
    if {($x < $west_limit) != ($kind eq "west")} continue
    set distance [expr {$kind eq "west" ? abs($x - $tap_x) + abs($y - $tap_y) : abs($x - $tap_x)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr tap_loads [$best getName]
}
dict for {net count} $tap_loads {
  puts "clock tap $net: $count sinks"
}

# A tap that took no sinks is taken out again
set used_taps {}
foreach tap $taps {
  set net [lindex $tap 3]
  set net_name [$net getName]
  if {[dict exists $tap_loads $net_name]} {
    lappend used_taps $tap
    continue
  }
  set tap_cell [[driver_of $net] getInst]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells [$tap_cell getName]]
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  odb::dbInst_destroy $tap_cell
  odb::dbNet_destroy $net
  puts "clock tap $net_name has no sinks and is removed"
}
set taps $used_taps

# Trunk wires on M6 and M7 at double width and spacing
detailed_placement
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  if {[lsearch -exact [dict keys $tap_loads] [$net getName]] >= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_layers [$net getName] M6-M7
}

# Leaf trees below the taps, behind the FIFOs' gates, and on ring_clk
set leaf_nets [dict keys $tap_loads]
foreach inst $tree_gates {
  lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend leaf_nets ring_clk

# A leaf gate drives its flops in place of a leaf buffer, at the largest size
set leaf_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
foreach inst $leaf_gates {
  $inst swapMaster $leaf_gate_master
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
}

# The platform prices clock wires at 51 ohm/um, and the leaves run on M5 and
# below at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  {*}[clock_tree_options]

# The tree builder puts a root buffer of its own right beside each tap, which
# only adds a stage, so it is taken out and the tap drives the next level.
set tap_roots {}
foreach net_name [dict keys $tap_loads] {
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
    lappend tap_roots [[lindex $loads 0] getName]
  }
}
if {[llength $tap_roots]} {
  remove_buffers $tap_roots
}
puts "tree roots beside the taps removed: [llength $tap_roots]"

# The east strip's tap drives leaf buffers spread over the strip's whole
# height, some 95 um each way from the middle channel. Their inputs had 86 to
# 90 ps of slew, within the 100 ps on data nets but over the next stepping's
# 80 ps, which the ECO may not mend in the tree, and double width on that net
# took off only 3 ps. The tap now drives a buffer for each half of the strip,
# and the delay buffers below count the added stage.
foreach tap $taps {
  lassign $tap kind tap_x tap_y net
  if {$kind ne "column" || $tap_x != [lindex $columns end]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [iterm_place $iterm] [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set index 0
  foreach group [split_groups $loads [expr {([llength $loads] + 1) / 2}]] {
    set pins [lmap point $group {get_pins [lindex $point 2]}]
    insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [group_centre $group] \
      -buffer_name clock_strip_$index -net_name clock_strip_$index
    lappend trunk_cells clock_strip_$index
    incr index
  }
  puts "east strip tap [$net getName]: $index half-strip buffers"
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Taps near the root come early. Delay buffers ahead of them bring their
# registers' mean arrival within a stage of the latest tap's.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean clock arrival of a sample of the registers below a net
proc tap_mean_arrival {net_name} {
  set block [ord::get_db_block]
  set frontier [list [$block findNet $net_name]]
  set sinks {}
  while {[llength $frontier] && [llength $sinks] < 400} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } else {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set frontier $next
  }
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / max([llength $sinks], 1)}]
}

# The FIFOs' tap is balanced too: behind the bank channels' gates the
# latest taps come later than before, and unbalanced the FIFO registers set
# the earliest arrival, 80 ps ahead of the latest bank register.
set tap_arrivals {}
foreach net [concat [lmap tap $taps {lindex $tap 3}] [list $gate_tap]] {
  set net_name [$net getName]
  dict set tap_arrivals $net_name [tap_mean_arrival $net_name]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
set delay_step 20.0
dict for {net_name arrival} $tap_arrivals {
  set stages [expr {int(($latest - $arrival) / $delay_step)}]
  # The tap on the hub's net feeds SRAMs that are clocked about 60 ps ahead of its registers, and they set the
  # earliest sink of the whole tree. It takes one stage more than its registers alone ask: rounded down, its
  # stages left the skew at 80.1 ps at SS, and rounded up at 85.4 ps on release 1.7's netlist, both from these
  # SRAMs.
  if {$net_name eq $hub_tap} {
    set stages [expr {int(ceil(($latest - $arrival) / $delay_step)) + 1}]
  }
  # A tap's delay stages stand halfway between its branch buffer and the tap. Three west taps hang on one branch
  # buffer about 75 um from each; with a tap's stages at the tap, the branch's net ran out to all three and read
  # 60.1 ps at SS at its far end. Halfway, the stages take half of their leg onto a net of their own.
  set tap_cell [[driver_of [$block findNet $net_name]] getInst]
  set tap_input [$tap_cell findITerm A]
  lassign [iterm_place [driver_of [$tap_input getNet]]] branch_x branch_y
  lassign [iterm_place $tap_input] tap_x tap_y
  set location [list [expr {($branch_x + $tap_x) / 2}] [expr {($branch_y + $tap_y) / 2}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [get_pins [$tap_cell getName]/A]] \
      -location $location -buffer_name [$tap_cell getName]_delay -net_name [$tap_cell getName]_delay
  }
  # The last stage's net runs the rest of the leg, on the trunk's layers and rule
  if {$stages > 0} {
    set leg [[$tap_cell findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$leg getName]
    keep_net_layers [$leg getName] M6-M7
  }
  puts [format "tap %s: registers at %.1f ps, latest %.1f, %d delay stages" $net_name $arrival $latest $stages]
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# SRAM clock gates
# Each SRAM's gate is placed beside its clock pin. The gates of one row of
# banks below a tap share a feed buffer on the tap's net, two stages against
# the three levels of the registers' tree, so that each SRAM is clocked a
# little ahead of its own registers. That eases the 50 ps hold at its inputs and gives the
# read path to the capture registers the same time again.
proc register_clock_nets {sram} {
  # Registers that drive the SRAM's inputs, through buffers
  set nets {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm ne "NULL"} {
        if {[$clock_iterm getNet] ne "NULL"} {
          dict incr nets [[$clock_iterm getNet] getName]
        }
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $nets
}

# The tap above a clock net
proc tap_above {net} {
  global trunk_cells
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[lsearch -exact $trunk_cells [[$driver getInst] getName]] >= 0} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# SRAMs by tap, with their registers' clock net
set sram_taps {}
foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  set nets [register_clock_nets $sram]
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]
  set tap [expr {$leaf eq "" ? "NULL" : [tap_above [$block findNet $leaf]]}]
  if {$tap eq "NULL"} {
    puts "SRAM [$sram getName]: no register tree found above its inputs, fed from the first tap"
    set tap [lindex $taps 0 3]
  }
  dict lappend sram_taps [$tap getName] [list $iterm $leaf [expr {$leaf eq "" ? 0 : [dict get $nets $leaf]}]]
}

set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set sram_report [open $::env(REPORTS_DIR)/4_1_sram_clocks.rpt w]
puts $sram_report [format "%-40s %-28s %9s %8s" SRAM "tap" registers "ahead"]
set sram_buffers {}
set feed_nets {}
dict for {tap_name srams} $sram_taps {
  set tap_net [$block findNet $tap_name]
  set tap_cell [[driver_of $tap_net] getInst]

  # One feed for each row of banks, halfway from the tap to the middle of its SRAMs' clock pins. At the pins
  # themselves the northern feeds lay 98 um from their taps, and the feed's input read 57 to 62 ps at SS.
  lassign [iterm_place [$tap_cell findITerm Y]] tap_x tap_y
  set rows {}
  foreach sram_entry $srams {
    set iterm [lindex $sram_entry 0]
    set pin_box [$iterm getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    set pin_y [expr {[$pin_box yCenter] / double($dbu)}]
    set row [expr {$pin_y < $middle_y ? "south" : "north"}]
    dict lappend rows $row [list $pin_x $pin_y $sram_entry]
  }
  dict for {row pins} $rows {
    lassign [group_centre $pins] feed_x feed_y
    set feed_x [expr {($tap_x + $feed_x) / 2}]
    set feed_y [expr {($tap_y + $feed_y) / 2}]
    set feed [trunk_buffer [$tap_cell getName]_sram_$row $feed_x $feed_y $tap_net]
    lappend feed_nets [$feed getName]
    foreach pin $pins {
      lassign $pin pin_x pin_y sram_entry
      set iterm [lindex $sram_entry 0]
      set sram [$iterm getInst]
      lassign [iterm_place $iterm] x y
      set side [expr {$pin_x < $x ? -1.5 : 1.5}]
      set gate [lindex $sram_gates [lsearch -exact $sram_clock_pins $iterm]]
      $gate swapMaster $sram_gate_master
      $gate setLocation [expr {round(($pin_x + $side) * $dbu)}] [expr {round($pin_y * $dbu)}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $feed
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      lappend sram_buffers $gate
    }
  }
}
foreach buffer $sram_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
foreach net_name $feed_nets {
  assign_ndr -ndr clock_trunk -net $net_name
  set_dont_touch [get_cells [[[driver_of [$block findNet $net_name]] getInst] getName]]
}
detailed_placement
estimate_parasitics -placement
dict for {tap_name srams} $sram_taps {
  foreach sram_entry $srams {
    lassign $sram_entry iterm leaf count
    set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set register_arrival [tap_mean_arrival [expr {$leaf eq "" ? $tap_name : $leaf}]]
    puts $sram_report [format "%-40s %-28s %9d %8.1f" [[$iterm getInst] getName] $tap_name $count \
      [expr {$register_arrival - [clock_arrival $sram_pin]}]]
  }
}
close $sram_report
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_1_cts_skew.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_1_cts_skew.rpt
write_stage 4_1_cts
