set input 4_2_scan.odb
source [file dirname [info script]]/load.tcl

read_checked_sdc $::env(TOP_SDC)
check_endpoints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# synthesis leaves one tie cell a polarity for the whole design, so each load gets its own
# beside it before the nets are repaired
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# port buffers and electrical repair; the broadcast, response and decision buses get repeaters at the
# wire length where the resizer finds the delay lowest. the functional case analysis holds
# scan_en and test_mode constant, which would leave them without buffer trees, so it is
# lifted while the nets are repaired
estimate_parasitics -placement
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
repair_design -max_wire_length 180 -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs
report_design_area

# setup repair against the slow corner
repair_timing -setup -setup_margin 0

# legal placement
join_regions
detailed_placement
optimize_mirroring

# check_placement stops inside itself on a block with a region (vector::_M_range_check: 431
# >= 319, on the engine ports' region), and passes once the region is gone. The region has
# done its work once the cells are legal, since later legalizations move cells only locally;
# it is removed here, and the engine ports' flops stay at the east end.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose

# reports at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout input_pin net} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max
report_tns

write_db $build/4_place.odb
