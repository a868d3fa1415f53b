name,figure,value
mce,bench_cycles_per_ctu,8102
mce,cell_area_um2,18310.2
mce,core_area_um2,41153.7
mce,die_area_um2,42975.9
mce,excepted_endpoints,1304
mce,exceptions,15
mce,hold_slack_ns,0.010102
mce,max_delays_ns,0.694
mce,period_ns,0.694
mce,power_mw,173.298
mce,setup_slack_ns,0.008159
mce,synth_cells,92112
mce,timed_endpoints,100900
mce,wire_length_um,1.07472e+06
