name,figure,value
cce_slice,bench_tile_latency_cycles,6019
cce_slice,cell_area_um2,10424.6
cce_slice,core_area_um2,54046.9
cce_slice,die_area_um2,56115.6
cce_slice,excepted_endpoints,12
cce_slice,exceptions,6
cce_slice,hold_slack_ns,0.011455
cce_slice,max_delays_ns,1.8752
cce_slice,period_ns,0.9376
cce_slice,power_mw,206.643
cce_slice,setup_slack_ns,0.063099
cce_slice,synth_cells,66162
cce_slice,timed_endpoints,57354
cce_slice,wire_length_um,716190
