# slack, clock arrival and cell counts of one stage at the slow and fast corners, in reports/STAGE_*.txt
proc report_stage {stage} {
  set reports $::env(TOP_BUILD)/reports
  set summary [open $reports/${stage}_summary.txt w]

  # slack
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_${corner}_hold.txt
    foreach {side check} {max setup min hold} {
      set worst [worst_slack -corner $corner -$side]
      set total [total_negative_slack -corner $corner -$side]
      puts $summary [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt

  # clock arrival: slice taps, top registers, and the slices' own registers from their views
  sta::worst_slack_cmd max
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set taps [get_pins -of_objects [get_cells -filter "ref_name == ddf_slice"] -filter "name == core_clk"]
  foreach corner {slow fast} {
    set library [lindex $::env([string toupper $corner]_LIBS) end]
    lassign [htree::slice_tree $library] tree_min tree_max
    puts $summary [format "%-5s slice view clock tree path %.1f to %.1f ps (%s)" $corner $tree_min $tree_max \
      [file tail $library]]

    set tap_times {}
    foreach tap [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $taps] {
      set time [htree::arrival $tap $corner]
      lappend tap_times $time
      puts $summary [format "%-5s tap %-32s %.1f ps" $corner [get_full_name $tap] $time]
    }
    set tap_low [tcl::mathfunc::min {*}$tap_times]
    set tap_high [tcl::mathfunc::max {*}$tap_times]
    puts $summary [format "%-5s tap spread %.1f ps" $corner [expr {$tap_high - $tap_low}]]

    foreach clock {core_clk fabric_clk} {
      if {![dict exists $registers $clock]} {
        puts $summary "$corner $clock reaches no register"
        continue
      }
      set times {}
      dict for {pin corners} [dict get $registers $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $summary [format "%-5s %-10s top registers %5d  insertion min %.1f mean %.1f max %.1f ps  skew %.1f ps" \
        $corner $clock [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
        [expr {$high - $low}]]
      if {$clock eq "core_clk"} {
        set flat_low [expr {min($low, $tap_low + $tree_min)}]
        set flat_high [expr {max($high, $tap_high + $tree_max)}]
        puts $summary [format "%-5s core_clk with the slices' registers: insertion %.1f to %.1f ps, skew %.1f ps" \
          $corner $flat_low $flat_high [expr {$flat_high - $flat_low}]]
      }
    }
  }
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt

  # cells and the hold buffers' share of the cell area
  set counts {cells 0 hold 0 clock 0 SL 0}
  set area {cells 0 hold 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
      dict set area hold [expr {[dict get $area hold] + $size}]
    }
    if {[regexp {^(clkbuf|clkload|htree|clock_|split)} [$inst getName]]} {
      dict incr counts clock
    }
    if {[string match *_SL $name]} {
      dict incr counts SL
    }
  }
  set um2 [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  puts $summary "cells [dict get $counts cells] (taps, filler and slices left out), SLVT [dict get $counts SL]"
  puts $summary [format "cell area %.1f um2, hold buffers %d with %.1f um2 (%.1f %%)" \
    [expr {[dict get $area cells] / $um2}] [dict get $counts hold] [expr {[dict get $area hold] / $um2}] \
    [expr {100.0 * [dict get $area hold] / [dict get $area cells]}]]
  puts $summary "clock tree cells [dict get $counts clock]"
  close $summary
  set file [open $reports/${stage}_summary.txt]
  puts [read $file]
  close $file
}

# every supply pin on its net
proc check_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr floating
        utl::warn FLW 1 "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
      }
    }
  }
  if {$floating} {
    error "$floating supply pins unconnected"
  }
}
