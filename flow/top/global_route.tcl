set input 6_1_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints

# signals up to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
check_supplies
estimate_parasitics -global_routing

# no setup repair here: repair on global-route parasitics reroutes each changed net incrementally,
# and that stops on an edge usage that wraps below zero at the H-tree's wide wires (GRT-0228).
# setup was repaired after the tree and hold is not touched, so the stage reports what is left
report_stage groute

# the H-tree trunks follow their own guides on M6 and M7
set htree_nets [get_nets {core_clk htree_*}]
htree::write_guides [lmap net $htree_nets {get_full_name $net}]

write_db $build/6_2_groute.odb
