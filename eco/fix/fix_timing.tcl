# Setup, hold and transition at the ends and nets of the fix, at SS, TT and FF, on a final database

set_thread_count $::env(FLOW_THREADS)
define_corners SS TT FF
set libraries [dict create SS $::env(FLOW_LIB_FILES) TT [string map {_SS_ _TT_} $::env(FLOW_LIB_FILES)] \
  FF $::env(FLOW_FAST_LIB_FILES)]
dict for {corner files} $libraries {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set block [ord::get_db_block]

# Ends: the D pins that the change drives, found by register name
set ends {}
set stream [open $::env(FIX_CHANGE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^gate\s+\S+\s+\S+\s+\S+\s+d:(\S+)} $line -> register]} {
    lappend ends $register
  }
}
close $stream
if {![llength $ends]} {
  error "fix_timing: no register ends in $::env(FIX_CHANGE)"
}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_} $name -> register]} {
    dict set registers $register [$inst getName]
  }
}

proc value {number} {
  if {$number eq "" || abs($number) > 1e20} {
    return -
  }
  return [format %.1f $number]
}

# Worst transition at a pin at one corner, from the timer's slew report
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  set worst {}
  foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "fix_timing: no transition at [get_full_name $pin] at $corner"
  }
  return $worst
}

set stream [open $::env(TIMING_OUT).part w]
puts $stream "kind\tname\tcorner\tsetup_ps\thold_ps\tslew_ps"
foreach register $ends {
  if {![dict exists $registers $register]} {
    error "fix_timing: no register $register"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [dict get $registers $register]]/D]
  foreach corner {SS TT FF} {
    set paths [find_timing_paths -to $pin -path_delay max -corner $corner]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    puts $stream [join [list end $register $corner [value $setup] [value $hold] [value [pin_slew $pin $corner]]] \t]
  }
}

# Nets the fix made, and the nets of the layout that it touched, by the worst
# transition on each at each corner
set names {}
foreach net [$block getNets] {
  if {[string match fix_* [$net getName]]} {
    dict set names [$net getName] net
  }
}
if {[info exists ::env(FIX_NETS)]} {
  set listing [open $::env(FIX_NETS)]
  foreach name [split [string trim [read $listing]] \n] {
    if {![string match fix_* $name] && [$block findNet $name] ne "NULL"} {
      dict set names $name read
    }
  }
  close $listing
}
dict for {name kind} $names {
  set net [$block findNet $name]
  if {![llength [$net getITerms]]} continue
  foreach corner {SS TT FF} {
    set worst 0
    foreach iterm [$net getITerms] {
      set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
    puts $stream [join [list $kind [$net getName] $corner - - [value $worst]] \t]
  }
}
close $stream
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
