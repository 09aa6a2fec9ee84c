source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/5_1_gpl.odb
source flow/slice/read_sdc.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use $::env(SLICE_DONT_USE)

# port buffers and electrical repair
# buffer_ports and repair_design leave nets under case analysis alone, so the
# test inputs are released for them and scan_en and test_mode get their
# buffers too.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs

# setup repair at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 50

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(SLICE_BUILD)/5_place.odb
