name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,9253.49
udine_ulgb,cell_power_mw,19.8203
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.007737
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,80.9188
udine_ulgb,setup_slack_ns,0.058657
udine_ulgb,synth_cells,34877
udine_ulgb,timed_endpoints,52074
udine_ulgb,wire_length_um,818709
udine_ulgb_eco,bench_fill_cycles,828
udine_ulgb_eco,cell_area_um2,9262.94
udine_ulgb_eco,cell_power_mw,19.8267
udine_ulgb_eco,core_area_um2,61562.6
udine_ulgb_eco,die_area_um2,63783.4
udine_ulgb_eco,eco_changed_percent,0.285235
udine_ulgb_eco,excepted_endpoints,437
udine_ulgb_eco,exceptions,14
udine_ulgb_eco,hold_slack_ns,0.005916
udine_ulgb_eco,max_delays_ns,0.941
udine_ulgb_eco,period_ns,0.941
udine_ulgb_eco,power_mw,80.9254
udine_ulgb_eco,setup_slack_ns,0.058464
udine_ulgb_eco,synth_cells,62054
udine_ulgb_eco,timed_endpoints,52074
udine_ulgb_eco,wire_length_um,818290
udine_ulgb_fix,bench_fill_cycles,828
udine_ulgb_fix,cell_area_um2,9262.94
udine_ulgb_fix,cell_power_mw,19.7817
udine_ulgb_fix,core_area_um2,61562.6
udine_ulgb_fix,die_area_um2,63783.4
udine_ulgb_fix,excepted_endpoints,437
udine_ulgb_fix,exceptions,14
udine_ulgb_fix,hold_slack_ns,0.005916
udine_ulgb_fix,max_delays_ns,0.941
udine_ulgb_fix,period_ns,0.941
udine_ulgb_fix,power_mw,80.8442
udine_ulgb_fix,setup_slack_ns,0.057487
udine_ulgb_fix,synth_cells,34809
udine_ulgb_fix,timed_endpoints,52074
udine_ulgb_fix,wire_length_um,819093
