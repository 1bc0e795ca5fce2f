# Parasitics of an ECO round's layout, extracted as sign-off extracts them:
# OpenROAD's extractor on the DEF, with the platform's rules, and the cuts'
# resistances from the platform's setRC.tcl, which its technology LEF lacks.
# The place-and-route program's own extractor gives no resistance to a via:
# on the seven-round ECO of run 20's base it put the last crossbar net at
# 79.2 ps, against 82.7 ps at sign-off, and the rounds that select nets over
# 80 ps left it alone. Extracted here, the same layout read 82.7 ps.

foreach lef $::env(ECO_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EXTRACT_DEF)
set tech [ord::get_db_tech]
set cuts 0
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  # set_layer_rc -via V1 -resistance 1.72E-02, in kilohms
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "eco_extract: setRC.tcl names $cut, which the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts < 7} {
  error "eco_extract: setRC.tcl gave $cuts cut resistances, not V1 to V7 at least"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: $cuts cut resistances, wrote $::env(ECO_EXTRACT_SPEF)"
