# mutant copy without its line against the RTL mapper

read_slang -G LAYER=1 --top ulgb_pusch_mapper rtl/ulgb_pkg.sv rtl/ulgb_pusch_mapper.sv rtl/ulgb_stream_frame.sv rtl/ulgb_write_port.sv rtl/ulgb_map_port.sv
hierarchy -top ulgb_pusch_mapper
proc
flatten
rename ulgb_pusch_mapper gold
design -stash original

read_slang -D UNCHANGED -G LAYER=1 --top ulgb_pusch_mapper_idle_clear rtl/ulgb_pkg.sv tests/formal/pusch_answered_mapper.sv rtl/ulgb_stream_frame.sv rtl/ulgb_write_port.sv rtl/ulgb_map_port.sv
hierarchy -top ulgb_pusch_mapper_idle_clear
proc
flatten
rename ulgb_pusch_mapper_idle_clear gate
design -copy-from original -as gold gold

opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
