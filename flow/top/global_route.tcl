set input 6_1_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

# signals up to M7, M8 and M9 carry power only. M2 holds most of the pin access, so it is
# reserved more than the upper layers to keep the detailed router's first pass short
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
htree::reserve_band

# the H-tree's rule is taken off its nets while the global router and the repairs run,
# because rerouting a changed net next to the wide wires stops with GRT-0228. the trunk
# follows its own guides in detailed routing and gets its rule back below
set htree_nets [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
set htree_rules {}
foreach net $htree_nets {
  lappend htree_rules [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
set_dont_touch [get_nets {core_clk htree_* clock_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_*}]

global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
check_supplies
estimate_parasitics -global_routing
report_stage groute_unrepaired

# slew and capacitance, then setup on the global-route parasitics. The resizer estimates
# the nets it changes from placement, and the repaired design is routed again from scratch.
# Rerouting each changed net stopped with GRT-0228 at the trunk and took over 20 minutes in
# repair_design, and an open incremental route stopped in buffer removal (GRT-0013).
est::set_parasitics_src placement
set_max_fanout 24 [current_design]
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000

# hold is left to the tree stage and the routed repair, because the trunk's global route
# without its rule puts the two halves of the die tens of ps apart, which routing removes
join_regions
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion_repaired.rpt -verbose
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage groute

# the H-tree trunks follow their own guides on M6 and M7
foreach net $htree_nets rule $htree_rules {
  $net setNonDefaultRule $rule
}
htree::write_guides [lmap net $htree_nets {$net getName}]

write_db $build/6_2_groute.odb
