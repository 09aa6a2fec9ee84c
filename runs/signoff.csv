name,figure,value
ddf_slice,bench_cycles,13624
ddf_slice,bench_miss_latency_cycles,11
ddf_slice,bench_writes_per_kcycle,1000
ddf_slice,bench_zero_latency_cycles,4
ddf_slice,cell_area_um2,5317.68
ddf_slice,core_area_um2,19331.3
ddf_slice,die_area_um2,19817.6
ddf_slice,excepted_endpoints,0
ddf_slice,exceptions,3
ddf_slice,hold_slack_ns,0.000865
ddf_slice,period_ns,0.909
ddf_slice,power_mw,44.6774
ddf_slice,setup_slack_ns,-0.005459
ddf_slice,synth_cells,21863
ddf_slice,timed_endpoints,33339
ddf_slice,wire_length_um,308058
