name,figure,value
ddf_slice,bench_cold_writes_per_kcycle,1000
ddf_slice,bench_cycles,32569
ddf_slice,bench_miss_latency_cycles,12
ddf_slice,bench_prefilled_writes_per_kcycle,1000
ddf_slice,bench_release_miss_latency_cycles,12
ddf_slice,bench_writes_per_kcycle,1000
ddf_slice,bench_zero_latency_cycles,5
ddf_slice,cell_area_um2,5624.56
ddf_slice,core_area_um2,19331.3
ddf_slice,die_area_um2,19817.6
ddf_slice,excepted_endpoints,0
ddf_slice,exceptions,3
ddf_slice,hold_slack_ns,0.004659
ddf_slice,period_ns,0.909
ddf_slice,power_mw,45.7344
ddf_slice,setup_slack_ns,-0.006247
ddf_slice,synth_cells,24089
ddf_slice,timed_endpoints,36144
ddf_slice,wire_length_um,318681
