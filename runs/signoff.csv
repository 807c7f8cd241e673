name,figure,value
puc,bench_input_stall_cycles,0
puc,cell_area_um2,6204.13
puc,core_area_um2,18411.6
puc,die_area_um2,19585.2
puc,excepted_endpoints,272
puc,exceptions,24
puc,hold_slack_ns,0.007939
puc,max_delays_ns,5.889
puc,period_ns,0.889
puc,power_mw,28.9344
puc,setup_slack_ns,0.081075
puc,synth_cells,42626
puc,timed_endpoints,32250
puc,wire_length_um,218625
puc_1200,bench_input_stall_cycles,0
puc_1200,cell_area_um2,6204.13
puc_1200,core_area_um2,18411.6
puc_1200,die_area_um2,19585.2
puc_1200,excepted_endpoints,272
puc_1200,exceptions,24
puc_1200,hold_slack_ns,0.007939
puc_1200,max_delays_ns,5.833
puc_1200,period_ns,0.833
puc_1200,power_mw,30.3716
puc_1200,setup_slack_ns,0.025075
puc_1200,synth_cells,42626
puc_1200,timed_endpoints,32250
puc_1200,wire_length_um,218625
puc_eco1,bench_input_stall_cycles,0
puc_eco1,cell_area_um2,6154.48
puc_eco1,core_area_um2,18244.5
puc_eco1,die_area_um2,19419.6
puc_eco1,excepted_endpoints,272
puc_eco1,exceptions,24
puc_eco1,hold_slack_ns,0.007223
puc_eco1,max_delays_ns,5.889
puc_eco1,period_ns,0.889
puc_eco1,power_mw,28.7901
puc_eco1,setup_slack_ns,0.024901
puc_eco1,synth_cells,41719
puc_eco1,timed_endpoints,31382
puc_eco1,wire_length_um,218716
