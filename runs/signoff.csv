name,figure,value
rcb,bench_subframe_cycles,1313
rcb,cell_area_um2,717053
rcb,core_area_um2,2.31443e+06
rcb,die_area_um2,2.3847e+06
rcb,excepted_endpoints,1414
rcb,exceptions,16
rcb,hold_slack_ns,0.098564
rcb,max_delays_ns,8.695
rcb,period_ns,8.695
rcb,power_mw,26.0477
rcb,setup_slack_ns,0.593047
rcb,synth_cells,44184
rcb,timed_endpoints,19757
rcb,wire_length_um,2.28109e+06
