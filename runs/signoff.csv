name,figure,value
rcb,bench_subframe_cycles,1313
rcb,cell_area_um2,786069
rcb,core_area_um2,2.31443e+06
rcb,die_area_um2,2.3847e+06
rcb,excepted_endpoints,1536
rcb,exceptions,16
rcb,hold_slack_ns,0.07956
rcb,max_delays_ns,8.695
rcb,period_ns,8.695
rcb,power_mw,28.5043
rcb,setup_slack_ns,0.579639
rcb,synth_cells,44338
rcb,timed_endpoints,20281
rcb,wire_length_um,2.28802e+06
