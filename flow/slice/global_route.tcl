source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_1_cts.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(SLICE_DONT_USE)

# no signal above M5, the clock on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

set reports $::env(SLICE_BUILD)/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_unrepaired

# hold against the routed estimate, then the moved cells' nets again
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -max_buffer_percent 40
set_dont_use $::env(SLICE_DONT_USE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute

write_db $::env(SLICE_BUILD)/6_2_groute.odb
