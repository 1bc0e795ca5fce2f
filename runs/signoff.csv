name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,9021.17
udine_ulgb,cell_power_mw,20.0668
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.007885
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,81.1666
udine_ulgb,setup_slack_ns,0.050437
udine_ulgb,synth_cells,34301
udine_ulgb,timed_endpoints,51876
udine_ulgb,wire_length_um,827711
udine_ulgb_eco,bench_fill_cycles,828
udine_ulgb_eco,cell_area_um2,9027.21
udine_ulgb_eco,cell_power_mw,20.0676
udine_ulgb_eco,core_area_um2,61562.6
udine_ulgb_eco,die_area_um2,63783.4
udine_ulgb_eco,eco_changed_percent,0.2981
udine_ulgb_eco,excepted_endpoints,437
udine_ulgb_eco,exceptions,14
udine_ulgb_eco,hold_slack_ns,0.006
udine_ulgb_eco,max_delays_ns,0.941
udine_ulgb_eco,period_ns,0.941
udine_ulgb_eco,power_mw,81.1674
udine_ulgb_eco,setup_slack_ns,0.050492
udine_ulgb_eco,synth_cells,60047
udine_ulgb_eco,timed_endpoints,51876
udine_ulgb_eco,wire_length_um,827654
