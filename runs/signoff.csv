name,figure,value
puc,bench_input_stall_cycles,0
puc,cell_area_um2,6100.14
puc,core_area_um2,18226.6
puc,die_area_um2,19386.6
puc,excepted_endpoints,272
puc,exceptions,24
puc,hold_slack_ns,0.00666
puc,max_delays_ns,5.889
puc,period_ns,0.889
puc,power_mw,28.7611
puc,setup_slack_ns,0.080339
puc,synth_cells,40932
puc,timed_endpoints,32250
puc,wire_length_um,216832
puc_1200,bench_input_stall_cycles,0
puc_1200,cell_area_um2,6100.14
puc_1200,core_area_um2,18226.6
puc_1200,die_area_um2,19386.6
puc_1200,excepted_endpoints,272
puc_1200,exceptions,24
puc_1200,hold_slack_ns,0.00666
puc_1200,max_delays_ns,5.833
puc_1200,period_ns,0.833
puc_1200,power_mw,30.1893
puc_1200,setup_slack_ns,0.024339
puc_1200,synth_cells,40932
puc_1200,timed_endpoints,32250
puc_1200,wire_length_um,216832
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
