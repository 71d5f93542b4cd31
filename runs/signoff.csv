name,figure,value
fde,bench_block_cycles,3736
fde,cell_area_um2,1.28598e+06
fde,core_area_um2,3.51544e+06
fde,die_area_um2,3.58578e+06
fde,excepted_endpoints,17334
fde,exceptions,23
fde,hold_slack_ns,0.051819
fde,max_delays_ns,71.7
fde,period_ns,8.68
fde,power_mw,72.8694
fde,setup_slack_ns,0.174243
fde,synth_cells,139147
fde,timed_endpoints,40565
fde,wire_length_um,3.56125e+06
fde_eco1,bench_block_cycles,3736
fde_eco1,cell_area_um2,1.28598e+06
fde_eco1,core_area_um2,3.51544e+06
fde_eco1,die_area_um2,3.58578e+06
fde_eco1,excepted_endpoints,17348
fde_eco1,exceptions,23
fde_eco1,hold_slack_ns,0.051819
fde_eco1,max_delays_ns,71.7
fde_eco1,period_ns,8.68
fde_eco1,power_mw,72.8729
fde_eco1,setup_slack_ns,0.174244
fde_eco1,synth_cells,139520
fde_eco1,timed_endpoints,40577
fde_eco1,wire_length_um,3.56421e+06
fde_eco2,bench_block_cycles,3736
fde_eco2,cell_area_um2,1.28598e+06
fde_eco2,core_area_um2,3.51544e+06
fde_eco2,die_area_um2,3.58578e+06
fde_eco2,excepted_endpoints,17354
fde_eco2,exceptions,23
fde_eco2,hold_slack_ns,0.051819
fde_eco2,max_delays_ns,71.7
fde_eco2,period_ns,8.68
fde_eco2,power_mw,72.876
fde_eco2,setup_slack_ns,0.174242
fde_eco2,synth_cells,138817
fde_eco2,timed_endpoints,40577
fde_eco2,wire_length_um,3.56474e+06
