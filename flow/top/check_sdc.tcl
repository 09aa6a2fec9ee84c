set input 4_place.odb
source [file dirname [info script]]/load.tcl

read_checked_sdc $::env(TOP_SDC)
check_endpoints

estimate_parasitics -placement
set report $reports/[file rootname [file tail $::env(TOP_SDC)]].rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
