# Udine-ULGB functional mode (ps, fF)

set core_period 941
set ring_period 10000
source [file join [file dirname [info script]] udine_ulgb_common.sdc]

# Test pins
# Scan shift is off in functional operation.
set_case_analysis 0 scan_en
# The reset synchronizers follow rst_n and ring_rst_n in functional operation.
set_case_analysis 0 test_mode

# Core streams
set core_outside [at_mean_arrival clk]
set_port_budget $core_outside 330 {pusch0_* pusch1_*}
set_port_budget $core_outside 400 ref_*
set_port_budget $core_outside 470 {pucch_* srs_*}
set_port_budget $core_outside 500 desc_*
set_port_budget $core_outside 380 ifft_*

# Configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_port_budget $ring_outside 4000 {ring_in_* ring_out_*}

# Scan ports
# The chains carry nothing in functional operation, and the tester does not watch scan_out then.
set_false_path -to scan_out*
# scan_in is held by the tester and feeds only the first scan input of each chain, which scan_en leaves unused;
# one core cycle still keeps its wire short.
set_max_delay -ignore_clock_latency $functional_core_period -from scan_in*
# No hold check on scan_in while it is held.
set_false_path -hold -from scan_in*
