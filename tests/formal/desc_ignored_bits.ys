# descriptor engine with read bits 63:54 of both tables tied to 0 against the RTL engine

read_slang --top ulgb_desc_engine rtl/ulgb_pkg.sv rtl/ulgb_desc_engine.sv rtl/ulgb_desc_loader.sv rtl/ulgb_desc_ram.sv rtl/ulgb_clock_gate.sv tests/formal/desc_ignored_bits.sv
hierarchy -top ulgb_desc_engine
expose -evert t:fakeram7_128x64
proc
memory_map
rename ulgb_desc_engine gold
design -stash original

read_slang --top ulgb_desc_engine rtl/ulgb_pkg.sv rtl/ulgb_desc_engine.sv rtl/ulgb_desc_loader.sv rtl/ulgb_desc_ram.sv rtl/ulgb_clock_gate.sv tests/formal/desc_ignored_bits.sv
hierarchy -top ulgb_desc_engine
expose -evert t:fakeram7_128x64
connect -unset u_table0.read_data[63:54]
connect -set u_table0.read_data[63:54] 10'b0
connect -unset u_table1.read_data[63:54]
connect -set u_table1.read_data[63:54] 10'b0
proc
memory_map

# The read data wires differ in the tied bits, so they are left unmatched rather than assumed equal.
rename -hide w:u_table0.read_data w:u_table1.read_data w:table_data0 w:table_data1 w:entry
rename ulgb_desc_engine gate
design -copy-from original -as gold gold

opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
