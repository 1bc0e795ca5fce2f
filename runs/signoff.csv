name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,9031.44
udine_ulgb,cell_power_mw,19.7234
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.007821
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,80.8239
udine_ulgb,setup_slack_ns,0.001516
udine_ulgb,synth_cells,34596
udine_ulgb,timed_endpoints,51896
udine_ulgb,wire_length_um,828098
udine_ulgb_eco,bench_fill_cycles,828
udine_ulgb_eco,cell_area_um2,9043.32
udine_ulgb_eco,cell_power_mw,19.7278
udine_ulgb_eco,core_area_um2,61562.6
udine_ulgb_eco,die_area_um2,63783.4
udine_ulgb_eco,eco_changed_percent,0.367399
udine_ulgb_eco,excepted_endpoints,437
udine_ulgb_eco,exceptions,14
udine_ulgb_eco,hold_slack_ns,0.006081
udine_ulgb_eco,max_delays_ns,0.941
udine_ulgb_eco,period_ns,0.941
udine_ulgb_eco,power_mw,80.8284
udine_ulgb_eco,setup_slack_ns,0.001531
udine_ulgb_eco,synth_cells,59336
udine_ulgb_eco,timed_endpoints,51896
udine_ulgb_eco,wire_length_um,827837
udine_ulgb_fix,bench_fill_cycles,828
udine_ulgb_fix,cell_area_um2,9043.32
udine_ulgb_fix,cell_power_mw,19.6845
udine_ulgb_fix,core_area_um2,61562.6
udine_ulgb_fix,die_area_um2,63783.4
udine_ulgb_fix,excepted_endpoints,437
udine_ulgb_fix,exceptions,14
udine_ulgb_fix,hold_slack_ns,0.006081
udine_ulgb_fix,max_delays_ns,0.941
udine_ulgb_fix,period_ns,0.941
udine_ulgb_fix,power_mw,80.7489
udine_ulgb_fix,setup_slack_ns,0.000368
udine_ulgb_fix,synth_cells,34454
udine_ulgb_fix,timed_endpoints,51896
udine_ulgb_fix,wire_length_um,828800
