# Udine-ULGB constraints shared by both modes, after the mode file has set the periods (ps, fF)

set functional_core_period 941

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drive, load and transition
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Crossings between clk and ring_clk
# Configuration and status words cross under a request and acknowledge handshake, whose levels pass two-flop
# synchronizers. Each word is held until the acknowledge returns, and the far side captures it no earlier than two
# of its own clock edges after the request arrives, so only the skew between word and request matters. One
# functional core cycle bounds it, inside those two edges.
set_max_delay -ignore_clock_latency $functional_core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound for status words and handshake levels into the ring domain.
set_max_delay -ignore_clock_latency $functional_core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets
# rst_n is asynchronous and reaches only the clears of the core reset synchronizer. One core cycle bounds its wire.
set_max_delay -ignore_clock_latency $functional_core_period -from [get_ports rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches only the clears of the ring reset synchronizer, under the same bound.
set_max_delay -ignore_clock_latency $functional_core_period -from [get_ports ring_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
proc set_port_budget {outside budget ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
