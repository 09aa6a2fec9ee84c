# slack, clock arrival and cell counts of one stage, in reports/STAGE_*.txt
proc report_stage {stage} {
  set reports $::env(SLICE_BUILD)/reports
  set summary [open $reports/${stage}_summary.txt w]

  # slack at each corner
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_hold.txt
    foreach {side check} {max setup min hold} {
      set worst [worst_slack -corner $corner -$side]
      set total [total_negative_slack -corner $corner -$side]
      puts $summary [format "%-5s %-5s worst %7.1f ps  total %9.1f ps" $corner $check $worst $total]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt

  # clock arrival at the registers and the memory clock pins
  # Each register's latency is midway between its early and late arrival,
  # as the port budgets count it.
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set memories [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "%-5s registers %d  insertion min %.1f mean %.1f max %.1f ps  skew %.1f ps" $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    foreach pin $memories {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival core_clk $corner]} {
        puts $summary "$corner [get_full_name $pin] has no clock"
        continue
      }
      set time [expr {[dict get $arrival core_clk $corner] * 1e12}]
      puts $summary [format "%-5s %s insertion %.1f ps (%+.1f from the register mean)" $corner [get_full_name $pin] \
        $time [expr {$time - $mean}]]
    }
  }
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt

  # cells
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict incr counts cells
    set area [expr {wide([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    dict incr counts area $area
    if {[string match *_SL $master]} {
      dict incr counts slvt
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
      dict incr counts hold_area $area
    }
    if {[string match scan_isolate* [$inst getName]]} {
      dict incr counts isolation
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock
    }
  }
  puts $summary "cells [dict get $counts cells] (taps, filler and macros left out)"
  dict for {key value} {slvt 0 hold 0 hold_area 0 isolation 0} {
    if {![dict exists $counts $key]} {
      dict set counts $key $value
    }
  }
  puts $summary [format "SLVT cells %d, %.1f %% of the cells" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  puts $summary [format "hold buffers %d, %.1f %% of the cell area" [dict get $counts hold] \
    [expr {100.0 * [dict get $counts hold_area] / [dict get $counts area]}]]
  puts $summary "scan steps buffered apart from logic [dict get $counts isolation]"
  puts $summary "clock tree cells [expr {[dict exists $counts clock] ? [dict get $counts clock] : 0}]"
  close $summary
  puts [read [open $reports/${stage}_summary.txt]]
}
