name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,8993.34
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.007969
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,132.027
udine_ulgb,setup_slack_ns,0.028719
udine_ulgb,synth_cells,38302
udine_ulgb,timed_endpoints,51480
udine_ulgb,wire_length_um,720450
udine_ulgb_eco,bench_fill_cycles,828
udine_ulgb_eco,cell_area_um2,9003.03
udine_ulgb_eco,core_area_um2,61562.6
udine_ulgb_eco,die_area_um2,63783.4
udine_ulgb_eco,eco_changed_percent,0.404313
udine_ulgb_eco,excepted_endpoints,437
udine_ulgb_eco,exceptions,14
udine_ulgb_eco,hold_slack_ns,0.00297
udine_ulgb_eco,max_delays_ns,0.941
udine_ulgb_eco,period_ns,0.941
udine_ulgb_eco,power_mw,132.027
udine_ulgb_eco,setup_slack_ns,0.005367
udine_ulgb_eco,synth_cells,60102
udine_ulgb_eco,timed_endpoints,51480
udine_ulgb_eco,wire_length_um,715386
