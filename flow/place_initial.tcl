# First global placement, which the scan chains are stitched by

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_4_spares.odb
read_constraints

# Bank registers in their channel
# Through both global placements each bank's capture register is held in the
# part of the pair channel that the SRAMs' read pins face, and its input
# register's address and data in the channel, each with its clock gates. The
# capture register's only pull towards the bank is the read pin, while the
# drain's mux takes the same bit of all eight banks, and the data bits are
# drawn towards the writers' buses. Unheld, they spread far from the gate that
# clocks them. Held beside the write pins, the data bits took the writers'
# buses over the northern banks on M6, which then could not be routed. The
# southern channels' mouths are left to the drain's first mux stages, which
# gather there.
set block [ord::get_db_block]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set mouth_top [expr {[[$block getCoreArea] yMin] + round($::env(CHANNEL_MOUTH_HEIGHT) * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set channels 0
dict for {row_y banks} $rows {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  foreach {west east} $banks {
    foreach {side pins groups} {read {rd_out*} {g_capture} write {*} {g_data addr u_address_gate}} {
      set pins_y {}
      foreach bank [list $west $east] {
        foreach iterm [$bank getITerms] {
          foreach pattern $pins {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
              lappend pins_y [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
            }
          }
        }
      }
      set bottom [expr {max([[$west getBBox] yMin], [tcl::mathfunc::min {*}$pins_y] - $margin)}]
      set top [expr {min([[$west getBBox] yMax], [tcl::mathfunc::max {*}$pins_y] + $margin)}]
      if {[[$west getBBox] yMin] < $mouth_top} {
        set bottom [expr {max($bottom, $mouth_top)}]
      }
      set region [odb::dbRegion_create $block ${side}_channel_$channels]
      $region setRegionType SUGGESTED
      odb::dbBox_create $region [[$west getBBox] xMax] $bottom [[$east getBBox] xMin] $top
      foreach bank [list $west $east] {
        set prefix [string range [$bank getName] 0 [string last .u_ram. [$bank getName]]]
        foreach inst [$block getInsts] {
          foreach group $groups {
            if {[string first $prefix$group [$inst getName]] == 0} {
              $region addInst $inst
            }
          }
        }
      }
    }
    incr channels
  }
}
puts "bank registers held in $channels pair channels"

global_placement -density $::env(PLACE_DENSITY)
write_stage 3_1_place_initial
