read_db $::env(TOP_BUILD)/6_2_groute.odb
set_thread_count $::env(TOP_THREADS)
if {![grt::have_routes]} {
  error "6_2_groute.odb has no global routes"
}

set reports $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
# the access points come from the global-route stage, whose placement is unchanged. the router's
# iterations are capped to bound the run time (TOP_ROUTE_ITERATIONS, default 12): on this block the
# first iteration alone takes about half an hour at 5 threads, and what is left shows in the DRC report
set iterations [expr {[info exists ::env(TOP_ROUTE_ITERATIONS)] ? $::env(TOP_ROUTE_ITERATIONS) : 12}]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations \
  -no_pin_access -verbose 1

# the kit's technology LEF has no antenna rules and the kit no diode cell, so this only confirms it
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
write_db $::env(TOP_BUILD)/6_3_route.odb
