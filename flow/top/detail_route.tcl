read_db $::env(TOP_BUILD)/6_2_groute.odb
set_thread_count $::env(TOP_THREADS)
if {![grt::have_routes]} {
  error "6_2_groute.odb has no global routes"
}

set reports $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# the router finds its own access points, because the repairs at global route moved and
# added cells. iterations are capped by TOP_ROUTE_ITERATIONS (default 30): the first two
# passes cover the whole die and take most of the time, later ones only the violations left
set iterations [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 30}]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations \
  -verbose 1

# the kit's technology LEF has no antenna rules and the kit no diode cell, so this only confirms it
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
write_db $::env(TOP_BUILD)/6_3_route.odb
