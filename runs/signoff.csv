name,figure,value
udine_ulgb,bench_fill_cycles,828
udine_ulgb,cell_area_um2,9263.24
udine_ulgb,core_area_um2,61562.6
udine_ulgb,die_area_um2,63783.4
udine_ulgb,excepted_endpoints,437
udine_ulgb,exceptions,14
udine_ulgb,hold_slack_ns,0.003428
udine_ulgb,max_delays_ns,0.941
udine_ulgb,period_ns,0.941
udine_ulgb,power_mw,132.109
udine_ulgb,setup_slack_ns,0.040159
udine_ulgb,synth_cells,38170
udine_ulgb,timed_endpoints,51480
udine_ulgb,wire_length_um,679245
