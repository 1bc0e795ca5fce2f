# Udine-ULGB functional mode (ps, fF)

set core_period 941
set ring_period 10000
source [file join [file dirname [info script]] udine_ulgb_common.sdc]

# Test pins
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers follow rst_n and ring_rst_n in functional operation.
set_case_analysis 0 [get_ports test_mode]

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
# Chains 0 to 7 run on clk and chain 8 on ring_clk, so each scan output takes its chain's clock.
set_port_budget $core_outside 0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_port_budget $ring_outside 0 scan_out[8]
# The chains carry nothing in functional operation, and the tester does not watch scan_out then.
set_false_path -to [get_ports scan_out*]
# The chip holds scan_in low in functional operation. Its only loads are the scan inputs of the chains' first
# flops, which scan_en leaves unused, so it is held constant here rather than timed.
set_case_analysis 0 [get_ports scan_in*]
