name,figure,value
puc,bench_input_stall_cycles,0
puc,cell_area_um2,6091.89
puc,core_area_um2,18072.2
puc,die_area_um2,19258
puc,excepted_endpoints,272
puc,exceptions,24
puc,hold_slack_ns,0.007701
puc,max_delays_ns,5.889
puc,period_ns,0.889
puc,power_mw,29.4661
puc,setup_slack_ns,0.025014
puc,synth_cells,41900
puc,timed_endpoints,31376
puc,wire_length_um,218626
