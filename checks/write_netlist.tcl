# Netlist of a layout, for the scan shift simulation

foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_OUT)
