name,figure,value
rcb,bench_subframe_cycles,1313
rcb,cell_area_um2,716390
rcb,core_area_um2,2.31443e+06
rcb,die_area_um2,2.3847e+06
rcb,excepted_endpoints,1410
rcb,exceptions,16
rcb,hold_slack_ns,0.100866
rcb,max_delays_ns,8.695
rcb,period_ns,8.695
rcb,power_mw,26.3849
rcb,setup_slack_ns,0.741672
rcb,synth_cells,44126
rcb,timed_endpoints,19750
rcb,wire_length_um,2.1405e+06
