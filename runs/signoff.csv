name,figure,value
cce_slice,bench_tile_latency_cycles,6008
cce_slice,cell_area_um2,11229.8
cce_slice,core_area_um2,55283.9
cce_slice,die_area_um2,57376
cce_slice,excepted_endpoints,12
cce_slice,exceptions,6
cce_slice,hold_slack_ns,0.009963
cce_slice,max_delays_ns,1.8752
cce_slice,period_ns,0.9376
cce_slice,power_mw,207.141
cce_slice,setup_slack_ns,0.067861
cce_slice,synth_cells,71330
cce_slice,timed_endpoints,60372
cce_slice,wire_length_um,757772
