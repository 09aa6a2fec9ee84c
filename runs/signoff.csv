name,figure,value
ddf_slice,bench_cold_writes_per_kcycle,1000
ddf_slice,bench_cycles,32591
ddf_slice,bench_miss_latency_cycles,12
ddf_slice,bench_one_content_writes_per_kcycle,1000
ddf_slice,bench_prefilled_writes_per_kcycle,1000
ddf_slice,bench_release_miss_latency_cycles,12
ddf_slice,bench_sixteen_contents_writes_per_kcycle,1000
ddf_slice,bench_writes_per_kcycle,1000
ddf_slice,bench_zero_latency_cycles,5
ddf_slice,cell_area_um2,6097.49
ddf_slice,core_area_um2,19331.3
ddf_slice,die_area_um2,19817.6
ddf_slice,excepted_endpoints,0
ddf_slice,exceptions,3
ddf_slice,hold_slack_ns,0.007019
ddf_slice,period_ns,0.909
ddf_slice,power_mw,45.1877
ddf_slice,setup_slack_ns,0.003037
ddf_slice,synth_cells,25987
ddf_slice,timed_endpoints,39623
ddf_slice,wire_length_um,351894
