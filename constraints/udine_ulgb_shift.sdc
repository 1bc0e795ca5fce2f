# Udine-ULGB scan shift mode at 100 MHz (ps, fF)

set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] udine_ulgb_common.sdc]

# Test pins
# Every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers' outputs are held inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Core ports, with the eight chains on clk
set core_outside [at_mean_arrival clk]
set_port_budget $core_outside 3000 {pusch0_* pusch1_* ref_* pucch_* srs_* desc_* ifft_*}
set_port_budget $core_outside 3000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_port_budget $core_outside 3000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# Ring ports, with the ninth chain on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_port_budget $ring_outside 3000 {ring_in_* ring_out_*}
set_port_budget $ring_outside 3000 {scan_in[8] scan_out[8]}
