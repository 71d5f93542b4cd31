name,figure,value
fde,bench_block_cycles,3736
fde,cell_area_um2,1.28211e+06
fde,core_area_um2,3.51544e+06
fde,die_area_um2,3.59884e+06
fde,excepted_endpoints,16790
fde,exceptions,23
fde,hold_slack_ns,0.080079
fde,max_delays_ns,71.7
fde,period_ns,8.68
fde,power_mw,90.3415
fde,setup_slack_ns,0.448344
fde,synth_cells,139941
fde,timed_endpoints,39739
fde,wire_length_um,3.57477e+06
