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
cce_slice-1188,bench_tile_latency_cycles,6008
cce_slice-1188,cell_area_um2,11462.7
cce_slice-1188,core_area_um2,55283.9
cce_slice-1188,die_area_um2,57376
cce_slice-1188,excepted_endpoints,18
cce_slice-1188,exceptions,8
cce_slice-1188,hold_slack_ns,0.014003
cce_slice-1188,max_delays_ns,1.6835
cce_slice-1188,multicycles,3
cce_slice-1188,period_ns,0.84175
cce_slice-1188,power_mw,216.179
cce_slice-1188,setup_slack_ns,0.034664
cce_slice-1188,synth_cells,70928
cce_slice-1188,timed_endpoints,60372
cce_slice-1188,wire_length_um,781087
cce_slice-compact,bench_tile_latency_cycles,6008
cce_slice-compact,cell_area_um2,11588.6
cce_slice-compact,core_area_um2,47057.2
cce_slice-compact,die_area_um2,48988.8
cce_slice-compact,excepted_endpoints,18
cce_slice-compact,exceptions,8
cce_slice-compact,hold_slack_ns,0.017891
cce_slice-compact,max_delays_ns,1.8752
cce_slice-compact,multicycles,3
cce_slice-compact,period_ns,0.9376
cce_slice-compact,power_mw,159.19
cce_slice-compact,setup_slack_ns,0.049456
cce_slice-compact,synth_cells,70173
cce_slice-compact,timed_endpoints,60674
cce_slice-compact,wire_length_um,822659
cce_slice-eco,bench_tile_latency_cycles,6008
cce_slice-eco,cell_area_um2,11585.5
cce_slice-eco,core_area_um2,55283.9
cce_slice-eco,die_area_um2,57376
cce_slice-eco,excepted_endpoints,18
cce_slice-eco,exceptions,8
cce_slice-eco,hold_slack_ns,0.010701
cce_slice-eco,max_delays_ns,1.8752
cce_slice-eco,multicycles,3
cce_slice-eco,period_ns,0.9376
cce_slice-eco,power_mw,207.632
cce_slice-eco,setup_slack_ns,0.038265
cce_slice-eco,synth_cells,71356
cce_slice-eco,timed_endpoints,60372
cce_slice-eco,wire_length_um,766209
cce_slice-mem256,bench_tile_latency_cycles,6008
cce_slice-mem256,cell_area_um2,11563.9
cce_slice-mem256,core_area_um2,47057.2
cce_slice-mem256,die_area_um2,48988.8
cce_slice-mem256,excepted_endpoints,18
cce_slice-mem256,exceptions,8
cce_slice-mem256,hold_slack_ns,0.018323
cce_slice-mem256,max_delays_ns,1.8752
cce_slice-mem256,multicycles,3
cce_slice-mem256,period_ns,0.9376
cce_slice-mem256,power_mw,157.9
cce_slice-mem256,setup_slack_ns,0.040699
cce_slice-mem256,synth_cells,70798
cce_slice-mem256,timed_endpoints,60630
cce_slice-mem256,wire_length_um,798681
cce_slice-rev2,bench_glyph_off_from_ns,61822.2
cce_slice-rev2,bench_glyph_off_tile_latency_cycles,6008
cce_slice-rev2,bench_glyph_off_to_ns,125173
cce_slice-rev2,bench_glyph_on_from_ns,264.985
cce_slice-rev2,bench_glyph_on_tile_latency_cycles,6008
cce_slice-rev2,bench_glyph_on_to_ns,61822.2
cce_slice-rev2,bench_tile_latency_cycles,6008
cce_slice-rev2,cell_area_um2,11705.2
cce_slice-rev2,core_area_um2,55283.9
cce_slice-rev2,die_area_um2,57376
cce_slice-rev2,excepted_endpoints,18
cce_slice-rev2,exceptions,8
cce_slice-rev2,hold_slack_ns,0.010347
cce_slice-rev2,max_delays_ns,1.8752
cce_slice-rev2,multicycles,3
cce_slice-rev2,period_ns,0.9376
cce_slice-rev2,power_mw,204.68
cce_slice-rev2,setup_slack_ns,0.038248
cce_slice-rev2,synth_cells,71573
cce_slice-rev2,timed_endpoints,60634
cce_slice-rev2,wire_length_um,773638
cce_slice-rev3,bench_tile_latency_cycles,6008
cce_slice-rev3,cell_area_um2,11534.7
cce_slice-rev3,core_area_um2,55283.9
cce_slice-rev3,die_area_um2,57376
cce_slice-rev3,excepted_endpoints,18
cce_slice-rev3,exceptions,8
cce_slice-rev3,hold_slack_ns,0.018482
cce_slice-rev3,max_delays_ns,1.8752
cce_slice-rev3,multicycles,3
cce_slice-rev3,period_ns,0.9376
cce_slice-rev3,power_mw,159.439
cce_slice-rev3,setup_slack_ns,0.059154
cce_slice-rev3,synth_cells,70173
cce_slice-rev3,timed_endpoints,60682
cce_slice-rev3,wire_length_um,783903
cce_slice-spare,bench_tile_latency_cycles,6008
cce_slice-spare,cell_area_um2,11705.2
cce_slice-spare,core_area_um2,55283.9
cce_slice-spare,die_area_um2,57376
cce_slice-spare,excepted_endpoints,18
cce_slice-spare,exceptions,8
cce_slice-spare,hold_slack_ns,0.010383
cce_slice-spare,max_delays_ns,1.8752
cce_slice-spare,multicycles,3
cce_slice-spare,period_ns,0.9376
cce_slice-spare,power_mw,207.841
cce_slice-spare,setup_slack_ns,0.038248
cce_slice-spare,synth_cells,71356
cce_slice-spare,timed_endpoints,60628
cce_slice-spare,wire_length_um,769855
