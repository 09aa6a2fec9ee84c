name,figure,value
ddf_slice,bench_cycles,13643
ddf_slice,bench_miss_latency_cycles,12
ddf_slice,bench_writes_per_kcycle,1000
ddf_slice,bench_zero_latency_cycles,5
ddf_slice,cell_area_um2,5161.52
ddf_slice,core_area_um2,19331.3
ddf_slice,die_area_um2,19817.6
ddf_slice,excepted_endpoints,0
ddf_slice,exceptions,3
ddf_slice,hold_slack_ns,0.007528
ddf_slice,period_ns,0.909
ddf_slice,power_mw,44.381
ddf_slice,setup_slack_ns,0.011037
ddf_slice,synth_cells,21863
ddf_slice,timed_endpoints,34482
ddf_slice,wire_length_um,304066
