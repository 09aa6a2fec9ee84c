read_db $::env(TOP_BUILD)/6_2_groute.odb
set_thread_count $::env(TOP_THREADS)
if {![grt::have_routes]} {
  error "6_2_groute.odb has no global routes"
}

set reports $::env(TOP_BUILD)/reports
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# the kit's technology LEF has no antenna rules and the kit no diode cell, so this only confirms it
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
write_db $::env(TOP_BUILD)/6_3_route.odb
