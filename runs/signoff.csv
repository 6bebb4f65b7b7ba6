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
cce_slice-eco,bench_tile_latency_cycles,6008
cce_slice-eco,cell_area_um2,11579.1
cce_slice-eco,core_area_um2,55283.9
cce_slice-eco,die_area_um2,57376
cce_slice-eco,excepted_endpoints,12
cce_slice-eco,exceptions,6
cce_slice-eco,hold_slack_ns,0.010701
cce_slice-eco,max_delays_ns,1.8752
cce_slice-eco,period_ns,0.9376
cce_slice-eco,power_mw,207.632
cce_slice-eco,setup_slack_ns,0.028615
cce_slice-eco,synth_cells,71330
cce_slice-eco,timed_endpoints,60372
cce_slice-eco,wire_length_um,766049
