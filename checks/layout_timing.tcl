# Libraries, layout, parasitics and constraints for one corner, shared by the project's timing checks

foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Parasitics: a given SPEF, else extracted from routed wires, else estimated from placement
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "spef"} {
  read_spef $::env(CHECK_SPEF)
} elseif {$parasitics eq "extracted"} {
  # The technology LEF gives the cuts no resistance; the platform's setRC.tcl does, and sign-off's extraction
  # counts them.
  set cuts 0
  set stream [open $::env(CHECK_RC_SETTINGS)]
  foreach line [split [read $stream] \n] {
    # set_layer_rc -via V1 -resistance 1.72E-02, in kilohms
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
      set layer [[ord::get_db_tech] findLayer $cut]
      if {$layer eq "NULL"} {
        error "setRC.tcl names $cut, which the technology lacks"
      }
      $layer setResistance [expr {$kohms * 1000.0}]
      incr cuts
    }
  }
  close $stream
  if {$cuts < 7} {
    error "setRC.tcl gave $cuts cut resistances, not V1 to V7 at least"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
  write_spef $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC_SETTINGS)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Clocks propagated through the tree. Where the port still drives the registers there is no tree yet, and a
# check that allows it times with ideal clocks. The port budgets count from the registers' mean clock arrival
# once the tree is built, so the parasitics come first.
set port_loads [llength [get_pins -quiet -of_objects [get_nets clk]]]
if {$::env(CHECK_CLOCKS) eq "propagated" || $port_loads <= 64} {
  set clock_kind propagated
  set ::clock_tree_built [expr {$port_loads <= 64}]
} else {
  set clock_kind ideal
}
read_sdc $::env(CHECK_SDC)
if {$clock_kind eq "propagated"} {
  set_propagated_clock [all_clocks]
}
