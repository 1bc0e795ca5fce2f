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
