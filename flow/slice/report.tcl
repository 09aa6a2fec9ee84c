source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/5_place.odb
source flow/slice/read_sdc.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The tree is not built yet. Clocks stay ideal, with the insertion delay that
# the slice tree is expected to have, so that the macros and flops share it.
set_clock_latency 250 [get_clocks core_clk]

set reports $::env(SLICE_BUILD)/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# cell count by threshold voltage
set counts {L 0 R 0 SL 0 other 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set vt other
  }
  dict incr counts $vt
  incr total
}
set summary [open $reports/place_summary.txt w]
puts $summary "worst setup slack [format %.1f $worst_setup] ps"
puts $summary "total negative setup slack [format %.1f $total_setup] ps"
puts $summary "worst hold slack [format %.1f $worst_hold] ps (ideal clocks, before hold repair)"
puts $summary "cells $total (taps and macros left out)"
foreach {vt label} {L LVT R RVT SL SLVT other other} {
  puts $summary [format "%-5s %6d %5.1f %%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
utl::redirectStringBegin
report_design_area
puts $summary [string trim [utl::redirectStringEnd]]
close $summary

# SLVT share limit
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_share > 28.0} {
  error "SLVT cells are [format %.1f $slvt_share] % of the slice, above 28 %"
}

# the placed slice for its picture
write_def $::env(SLICE_BUILD)/5_place.def
