# load-pin slew on the ECO's routed and extracted wires, mended by flavour only
source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_3_eco.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source flow/common/slew.tcl
set build $::env(SLICE_BUILD)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
set nets_before [llength [$block getNets]]
set cells_before [llength [$block getInsts]]

# Slews are judged in both modes, so the test inputs are free while they are read. The
# threshold leaves 20 ps of the 320 ps limit; hold must keep 5 ps at the swapped cell.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set left [slew::mend 300 5]
set_case_analysis 0 $test_inputs
dict for {name value} $left {
  puts [format "slew: %s still %.1f ps" $name $value]
}
puts "slew: [dict size $left] load pins over 300 ps left"

if {[llength [$block getNets]] != $nets_before || [llength [$block getInsts]] != $cells_before} {
  error "cells or nets were added in a flavour-only stage"
}
write_db $build/6_3_slew.odb
report_stage slew
