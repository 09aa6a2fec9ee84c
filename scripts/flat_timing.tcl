# The top's routed netlist is linked with the slice's own netlist under every slice
# instance, so the slices' internal paths and the top's paths are timed in one session.
# One mode and one corner a session: with several corners loaded, the reference pins of
# the port budgets and the fast corner's arrivals mix the corners.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set start [clock seconds]
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

# kit cells first, so that the session's time unit stays in ps
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $kit/asap7sc7p5t_$group
  }
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_64x256.lib

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ddf_top
set slices [get_cells -filter "ref_name == ddf_slice" *]
figure slice_instances [llength $slices]
foreach slice $slices {
  set name [get_full_name $slice]
  figure slice_cells($name) [llength [get_cells -quiet $name/*]]
}

# parasitics: the top's own, then one slice extraction under every copy
# The south row is the north row's layout mirrored, so a single SPEF serves all eight.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
figure read_seconds [expr {[clock seconds] - $start}]

# drivers without parasitics, leaving out those whose net has no load
# (CTS dummy loads and unused inputs)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [lindex $line 0]
  if {$name eq "" || [string match Found* $line] || [string match Warning* $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
figure unannotated_drivers [llength $unannotated]
figure annotation_seconds [expr {[clock seconds] - $start}]
foreach name [lrange $unannotated 0 19] {
  figure unannotated_example $name
}

# the top's constraints as committed
# With clock_tree_built set, the SDC's port budgets take their reference from the
# propagated arrival at the registers, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
figure sdc_seconds [expr {[clock seconds] - $start}]

# The flat design has the slices' flops among the registers, so the port budgets' reference
# can differ from the top's own timing, where the slices are timing models.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  figure reference_pin([string range $key 0 [expr {$comma - 1}]]) [string range $key [expr {$comma + 1}] end]
}

# slack, with common-path pessimism removal on as in the flow and the sign-off, so that a
# launch and capture pair is not charged the derate on the tree that both share
sta::set_crpr_enabled 1
figure crpr_enabled [sta::crpr_enabled]
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [format %.2f [worst_slack -$side]]
  figure ${check}_tns_ps [format %.2f [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
figure timing_seconds [expr {[clock seconds] - $start}]

# clock arrival at each flop and memory, midway between its early and late arrival
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies core_clk]} {
  error "core_clk reaches no register"
}
set flops {}
set under {}
dict for {pin corners} [dict get $latencies core_clk] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set name [get_full_name $pin]
  if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
    set level memory
  } else {
    set level [expr {[string match gen_slice* $name] ? "slice" : "top"}]
    set group [expr {$level eq "slice" ? [string range $name 0 [expr {[string first / $name] - 1}]] : "top"}]
    dict lappend under $group [list $time $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  dict lappend flops $level $time
}
figure latency_seconds [expr {[clock seconds] - $start}]
foreach level {top slice memory} {
  set times [expr {[dict exists $flops $level] ? [dict get $flops $level] : {}}]
  figure clock_pins_$level [llength $times]
  if {[llength $times]} {
    figure insertion_min_${level}_ps [format %.2f [tcl::mathfunc::min {*}$times]]
    figure insertion_max_${level}_ps [format %.2f [tcl::mathfunc::max {*}$times]]
  }
}

# earliest, latest and mean flop of the top and of each slice; a slice's means of the early and
# the late arrival are the references of its port budgets
dict for {group entries} $under {
  set entries [lsort -real -index 0 $entries]
  set totals {0.0 0.0 0.0}
  foreach entry $entries {
    set totals [lmap total $totals value [concat [lindex $entry 0] [lrange $entry 2 3]] {expr {$total + $value}}]
  }
  set means [lmap total $totals {format %.2f [expr {$total / [llength $entries]}]}]
  figure flops($group) [llength $entries]
  figure flop_mean_ps($group) [lindex $means 0]
  figure flop_early_mean_ps($group) [lindex $means 1]
  figure flop_late_mean_ps($group) [lindex $means 2]
  lassign [lindex $entries 0] time name
  figure flop_earliest_ps($group) [format %.2f $time]
  figure flop_earliest_pin($group) $name
  lassign [lindex $entries end] time name
  figure flop_latest_ps($group) [format %.2f $time]
  figure flop_latest_pin($group) $name
}

# slice taps: the earliest load of each slice's core_clk port net, inside the slice
# The pin itself is hierarchical and has no arrival of its own. Every copy has the same
# wiring from its pin to these loads, so their spread equals the spread at the pins.
foreach slice $slices {
  set name [get_full_name $slice]
  set net [get_nets $name/core_clk]
  set earliest {}
  set earliest_pin {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[string first $name/ $pin_name] != 0} {
      continue
    }
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set time [expr {($early + $late) / 2}]
    if {$earliest eq {} || $time < $earliest} {
      set earliest $time
      set earliest_pin $pin_name
      set tap_sides [list $early $late]
    }
  }
  if {$earliest eq {}} {
    error "no clocked load on $name/core_clk"
  }
  figure tap_ps($name) [format %.2f $earliest]
  figure tap_pin($name) $earliest_pin
  figure tap_early_ps($name) [format %.2f [lindex $tap_sides 0]]
  figure tap_late_ps($name) [format %.2f [lindex $tap_sides 1]]

  # the top's cell that drives the tap
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_driver]} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times core_clk]} {
        figure tap_driver_pin($name) [get_full_name $pin]
        figure tap_driver_ps($name) [format %.2f [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]]
      }
    }
  }
  $pins finish
}
figure period_ps(core_clk) [format %.2f [get_property [get_clocks core_clk] period]]

# worst hold paths and where their clock paths split
source [file join [file dirname [info script]] timing_paths.tcl]
figure hold_paths [timing_paths::write_hold $out/hold_paths.txt 20]

# Slice ports: arrival and slack at the first cell on the receiving side of each port net,
# inside the slice for an input and in the top for an output, for both edges. The slack is
# read again without the credit for the clock path that launch and capture share, which the
# budget split gives to the top.
set receivers {}
foreach slice $slices {
  set name [get_full_name $slice]
  set prefix $name/
  foreach port_pin [get_pins $name/*] {
    set port [string range [get_full_name $port_pin] [string length $prefix] end]
    set direction [get_property $port_pin direction]
    set net [$port_pin net]
    if {$port eq "core_clk" || $net eq "NULL"} {
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set inside [expr {[string first $prefix [get_full_name $pin]] == 0}]
      if {$inside == ($direction eq "input")} {
        lappend receivers [list $name $port $direction $pin]
      }
    }
    $pins finish
  }
}
set properties {
  1 {arrival_max_rise slack_max_rise arrival_min_rise slack_min_rise slew_max_rise
     arrival_max_fall slack_max_fall arrival_min_fall slack_min_fall slew_max_fall}
  0 {slack_max_rise slack_min_rise slack_max_fall slack_min_fall}
}
set readings [lrepeat [llength $receivers] {}]
foreach {crpr names} $properties {
  sta::set_crpr_enabled $crpr
  set index 0
  foreach receiver $receivers {
    set pin [lindex $receiver 3]
    lset readings $index [concat [lindex $readings $index] [lmap property $names {get_property $pin $property}]]
    incr index
  }
}
sta::set_crpr_enabled 1
set ports [open $out/ports.txt w]
puts $ports "# instance port direction pin edge arrival_max_ps slack_max_ps arrival_min_ps slack_min_ps slack_max_without_crpr_ps slack_min_without_crpr_ps slew_max_ps"
set rows 0
foreach receiver $receivers values $readings {
  lassign $receiver name port direction pin
  set pin_name [get_full_name $pin]
  puts $ports "$name $port $direction $pin_name rise [join [concat [lrange $values 0 3] [lrange $values 10 11] [lindex $values 4]]]"
  puts $ports "$name $port $direction $pin_name fall [join [concat [lrange $values 5 8] [lrange $values 12 13] [lindex $values 9]]]"
  incr rows 2
}
close $ports
figure port_rows $rows
figure ports_seconds [expr {[clock seconds] - $start}]

figure session_seconds [expr {[clock seconds] - $start}]
figure session complete
close $figures
