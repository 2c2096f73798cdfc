name,figure,value
stint_fde,bench_block_cycles,2048
stint_fde,bench_steady_end_ns,311400
stint_fde,bench_steady_start_ns,157800
stint_fde,cell_area_um2,932172
stint_fde,core_area_um2,5.09176e+06
stint_fde,die_area_um2,5.22242e+06
stint_fde,excepted_endpoints,286
stint_fde,exceptions,11
stint_fde,hold_slack_ns,0.022166
stint_fde,max_delays_ns,12.5
stint_fde,period_ns,12.5
stint_fde,power_mw,143.966
stint_fde,setup_slack_ns,0.03311
stint_fde,synth_cells,95360
stint_fde,timed_endpoints,52737
stint_fde,wire_length_um,3.87981e+06
