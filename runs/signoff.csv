name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,9150.17
udine_ulgb,cell_power_mw,19.5239
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.007795
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,80.6229
udine_ulgb,setup_slack_ns,0.008246
udine_ulgb,synth_cells,34877
udine_ulgb,timed_endpoints,52020
udine_ulgb,wire_length_um,819214
udine_ulgb_eco,bench_fill_cycles,828
udine_ulgb_eco,cell_area_um2,9160.21
udine_ulgb_eco,cell_power_mw,19.5302
udine_ulgb_eco,core_area_um2,61562.6
udine_ulgb_eco,die_area_um2,63783.4
udine_ulgb_eco,eco_changed_percent,0.293664
udine_ulgb_eco,excepted_endpoints,437
udine_ulgb_eco,exceptions,14
udine_ulgb_eco,hold_slack_ns,0.006098
udine_ulgb_eco,max_delays_ns,0.941
udine_ulgb_eco,period_ns,0.941
udine_ulgb_eco,power_mw,80.6292
udine_ulgb_eco,setup_slack_ns,0.007496
udine_ulgb_eco,synth_cells,61635
udine_ulgb_eco,timed_endpoints,52020
udine_ulgb_eco,wire_length_um,819035
udine_ulgb_fix,bench_fill_cycles,828
udine_ulgb_fix,cell_area_um2,9160.21
udine_ulgb_fix,cell_power_mw,19.486
udine_ulgb_fix,core_area_um2,61562.6
udine_ulgb_fix,die_area_um2,63783.4
udine_ulgb_fix,excepted_endpoints,437
udine_ulgb_fix,exceptions,14
udine_ulgb_fix,hold_slack_ns,0.006098
udine_ulgb_fix,max_delays_ns,0.941
udine_ulgb_fix,period_ns,0.941
udine_ulgb_fix,power_mw,80.5489
udine_ulgb_fix,setup_slack_ns,0.007496
udine_ulgb_fix,synth_cells,34809
udine_ulgb_fix,timed_endpoints,52020
udine_ulgb_fix,wire_length_um,819837
