name,figure,value
rcb,bench_subframe_cycles,1313
rcb,cell_area_um2,724771
rcb,core_area_um2,2.31443e+06
rcb,die_area_um2,2.3847e+06
rcb,excepted_endpoints,1418
rcb,exceptions,16
rcb,hold_slack_ns,0.09945
rcb,max_delays_ns,8.695
rcb,period_ns,8.695
rcb,power_mw,25.931
rcb,setup_slack_ns,0.460521
rcb,synth_cells,44241
rcb,timed_endpoints,20182
rcb,wire_length_um,2.22153e+06
