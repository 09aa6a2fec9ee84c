read_db $::env(SLICE_BUILD)/6_2_groute.odb
if {![grt::have_routes]} {
  error "6_2_groute.odb has no global routes"
}

set reports $::env(SLICE_BUILD)/reports
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# no antenna rule in the kit's technology LEF, so this only confirms it
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
write_db $::env(SLICE_BUILD)/6_3_route.odb
