name,figure,value
puc,bench_input_stall_cycles,0
puc,cell_area_um2,7011.61
puc,core_area_um2,19048.2
puc,die_area_um2,20247.2
puc,excepted_endpoints,272
puc,exceptions,24
puc,hold_slack_ns,0.011099
puc,max_delays_ns,5.889
puc,period_ns,0.889
puc,power_mw,29.4052
puc,setup_slack_ns,0.0089
puc,synth_cells,47750
puc,timed_endpoints,30934
puc,wire_length_um,233662
