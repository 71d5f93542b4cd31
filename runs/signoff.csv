name,figure,value
fde,bench_block_cycles,3736
fde,cell_area_um2,1.24571e+06
fde,core_area_um2,3.51544e+06
fde,die_area_um2,3.58578e+06
fde,excepted_endpoints,16798
fde,exceptions,23
fde,hold_slack_ns,0.050041
fde,max_delays_ns,71.7
fde,period_ns,8.68
fde,power_mw,70.4916
fde,setup_slack_ns,0.073231
fde,synth_cells,139147
fde,timed_endpoints,39761
fde,wire_length_um,3.55267e+06
