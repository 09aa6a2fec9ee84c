source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_2_groute.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(SLICE_DONT_USE)
if {![grt::have_routes]} {
  error "6_2_groute.odb has no global routes"
}

set reports $::env(SLICE_BUILD)/reports
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# fresh global routes, a last repair on them, and fresh routes again
# The routes are resistance aware, with the worst 30% of the nets first. The
# plain router put long nets that detour around the macros on M2 and M3. Its
# fresh routes read -83 ps where its incremental ones read -168 ps, and after
# a repair to -21 ps a fresh route read -163 ps again. A resistance-aware route
# of that repaired netlist read -4 ps.
# The first routes only estimate the wires for the repair, so an overflow there
# is allowed; the routes after the repair must have none.
global_route -congestion_iterations 30 -resistance_aware -critical_nets_percentage 30 -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $::env(SLICE_DONT_USE)
detailed_placement
check_placement -verbose

# gcells under the pin edge of table macro 1 (x 107.2 um) came out one horizontal
# track over, before the repair in one run and after it in the next, so the
# guides get the capacity that GRT-0704 advised
set_global_routing_layer_adjustment M2-M5 0.22
global_route -congestion_iterations 30 -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage route_repaired
write_db $::env(SLICE_BUILD)/6_2_repaired.odb

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# no antenna rule in the kit's technology LEF, so this only confirms it
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
write_db $::env(SLICE_BUILD)/6_3_route.odb
