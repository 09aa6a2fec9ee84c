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

# electrical repair, then setup and hold, each against the routed estimate and
# each followed by legal placement and the moved cells' nets
# Repair inside an open incremental route stopped with GRT-0229 in an earlier
# run, so each repair runs before the incremental route starts.
# The margins are wide because nets that run round the memories were routed up to twice
# their span, and such nets broke the slew limit by up to 110 ps at sign-off.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $test_inputs
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $::env(SLICE_DONT_USE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute

write_db $::env(SLICE_BUILD)/6_2_groute.odb
