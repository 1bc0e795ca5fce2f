# Synthesis of the whole top at the slow corner
# Settings come from the environment that tools/tools.mk exports.

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT base and SLVT for late paths, SRAM views last, and the layers for wire estimates
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_128x64.lef
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode; the instantiated clock gates stay even where their enable is constant
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/1_synth_stages

# Netlist and reports
write_netlist -flat -paths $out/1_synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_cell_usage -flat > $out/reports/synth_cells_flat.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/reports/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/synth_design_rules.txt
write_register_record -flat $out/reports/synth_registers.tsv
