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

# slack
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
dict for {pin corners} [dict get $latencies core_clk] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
    set level memory
  } elseif {[string match gen_slice* [get_full_name $pin]]} {
    set level slice
  } else {
    set level top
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
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {$earliest eq {} || $time < $earliest} {
      set earliest $time
      set earliest_pin $pin_name
    }
  }
  if {$earliest eq {}} {
    error "no clocked load on $name/core_clk"
  }
  figure tap_ps($name) [format %.2f $earliest]
  figure tap_pin($name) $earliest_pin
}

figure session_seconds [expr {[clock seconds] - $start}]
figure session complete
close $figures
