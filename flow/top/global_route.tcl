set input 6_1_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

# signals up to M7, M8 and M9 carry power only; the H-tree keeps its own buffers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets {core_clk htree_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_*}]

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_unrepaired

# setup on global-route parasitics; hold was repaired after the tree. the incremental route
# stops in repair on an edge usage that wraps below zero at the H-tree's wide wires (GRT-0228),
# so the repaired design is routed again from scratch
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion_repaired.rpt -verbose
check_supplies
estimate_parasitics -global_routing
report_stage groute

# the H-tree trunks follow their own guides on M6 and M7
set htree_nets [get_nets {core_clk htree_*}]
htree::write_guides [lmap net $htree_nets {get_full_name $net}]

write_db $build/6_2_groute.odb
