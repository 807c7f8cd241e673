name,figure,value
puc,bench_input_stall_cycles,0
puc,cell_area_um2,6057.39
puc,core_area_um2,18066.3
puc,die_area_um2,19244.4
puc,excepted_endpoints,272
puc,exceptions,24
puc,hold_slack_ns,0.007583
puc,max_delays_ns,5.889
puc,period_ns,0.889
puc,power_mw,28.8169
puc,setup_slack_ns,0.024513
puc,synth_cells,41714
puc,timed_endpoints,31382
puc,wire_length_um,218053
