source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_3_route.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source flow/common/eco.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(SLICE_DONT_USE)
set build $::env(SLICE_BUILD)
set reports $build/reports
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "6_3_route.odb has no global routes"
}

eco::extract_apart $build/6_3_route.odb $::env(SLICE_RC_RULES) $build/6_3_route.spef \
  $build/logs/6_3_eco_extract_route.log
report_stage eco_before

eco::record $block

# leaf buffers of each gated clock
proc clock_source {inst} {
  while {[string match clkbuf* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    dict set leaves [[$driver getInst] getName] 1
  }
}
set leaves_by_source {}
foreach name [lsort [dict keys $leaves]] {
  set inst [$block findInst $name]
  dict lappend leaves_by_source [clock_source $inst] $inst
}

# register clock pins over the clock slew limit
# A leaf buffer can drive a flop far from its cluster over a long wire. Such a
# flop moves to the nearest leaf buffer of the same gated clock. A buffer of its
# own on the clock pin would delay its clock by some 50 ps, which breaks the port
# skew limit on port registers. 64 ps at the slow corner keeps them under 60 ps at
# the typical one.
set gate_upsize ICGx5_ASAP7_75t_L
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 64} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  set flop [$term getInst]
  set leaf [[[$term getNet] getFirstOutput] getInst]
  lassign [$flop getLocation] x y
  set nearest {}
  if {[string match ICG* [[$leaf getMaster] getName]]} {
    # a clock gate drives its flops straight, so all of them see its slew: the gate is upsized
    # instead, once
    if {[[$leaf getMaster] getName] ne $gate_upsize} {
      puts [format "eco: %s clock slew %.1f ps, %s made %s" [get_full_name $pin] $slew [$leaf getName] $gate_upsize]
      $leaf swapMaster [[ord::get_db] findMaster $gate_upsize]
    }
    continue
  }
  set candidates [dict get $leaves_by_source [clock_source $leaf]]
  foreach candidate $candidates {
    set net [[$candidate findITerm Y] getNet]
    if {$candidate eq $leaf || [llength [$net getITerms]] > 20} {
      continue
    }
    lassign [$candidate getLocation] leaf_x leaf_y
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  if {![llength $nearest]} {
    error "no other leaf buffer for [get_full_name $pin]"
  }
  set net [lindex [lsort -integer -index 0 $nearest] 0 1]
  puts [format "eco: %s clock slew %.1f ps, moved from %s to %s" [get_full_name $pin] $slew \
    [[$term getNet] getName] [$net getName]]
  $term disconnect
  $term connect $net
}

# slew and capacitance, shift paths included
# The margin covers the change in wires from the fresh route below. At 20% one
# pin came out at 336 ps against 320 ps (slice-route-5).
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 $test_inputs

# setup, then hold with the delay cells freed
# The fresh route moves single paths by up to 13 ps either way, hence the margins.
# The memories' data inputs get 10 ps more, through a hold uncertainty on their
# clock pins for the repair alone, because the fresh route took 13.8 ps off one
# of them and left it at -1.8 ps (slice-route-5).
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set memory_clocks [get_pins {u_table.ram*.u_ram.u_ram/clk u_verify.u_buffer_*.u_ram/clk}]
set_clock_uncertainty -hold 18 $memory_clocks
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
unset_clock_uncertainty -hold $memory_clocks
set_dont_use $::env(SLICE_DONT_USE)

eco::legalize $block
check_placement -verbose
puts "eco: [dict size [eco::changed_cells $block]] cells added, resized or moved,\
  [llength [eco::changed_nets $block]] nets changed"

# the changed nets routed again globally, then every signal net in detail in its guides
# On a database with detailed wires, global_route routes only the nets without wires and leaves
# the other nets' guides alone, as in the top's ECO stage. Every signal wire is then removed, since
# an incremental detailed route read the existing wires back with over 6,000 nets open and stopped
# in its first pass (checkConnectivity). A fresh global route of every net here (slice-route-15)
# took setup from -5.9 ps at the end of the repair to -67.4 ps once routed, with the
# enables of the response gate's copies (vs_valid) behind a long new wire among the worst.
set changed [eco::changed_nets $block]
eco::destroy_wires $changed
puts "eco: [llength $changed] changed nets routed again globally"
# two gcells under the pin edge of table macro 1 came out one horizontal track
# over at 0.25 in slice-route-11, hence 0.20 as GRT-0704 advised
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.20
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt
eco::destroy_wires [lmap net [$block getNets] {if {[$net isSpecial]} continue; set net}]
# slice-route-16 left 29 of the 1,327 changed nets with a pin outside its guides, against the
# top's limit of 20
eco::check_guides $block 60
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# Violations that the router leaves are routed again once: the signal nets named in them lose
# their wires and are routed in their guides around the kept wires, in a session of its own,
# which stops the stage if any violation is left. This session then lacks those nets' wires, so
# the routed database is the one that session wrote. slice-route-14's fresh route left two
# violations on M4 after 64 iterations (spacing to VSS and a short with the memory), both on
# u_verify.buffer_low[224] at its pin on u_verify.u_buffer_low.
set rerouted [eco::violation_nets $block $reports/eco_drc.rpt]
if {[llength $rerouted]} {
  write_db $build/6_3_eco_violations.odb
  utl::warn FLW 20 "[llength $rerouted] nets with routing violations routed again:\
    [lmap net $rerouted {$net getName}]"
  eco::destroy_wires $rerouted
  eco::route_apart $block $build 6_3_eco_routed {-signal M2-M5 -clock M4-M5} 64 $reports/eco_drc_again.rpt
} else {
  eco::check_routed $reports/eco_drc.rpt $build/6_3_eco_violations.odb
  write_db $build/6_3_eco_routed.odb
}

# new wires extracted in a session of their own
eco::extract_apart $build/6_3_eco_routed.odb $::env(SLICE_RC_RULES) $build/6_3_eco_routed.spef \
  $build/logs/6_3_eco_extract.log
report_stage eco_routed
set cells_routed [eco::cell_states $block]
set nets_routed [eco::net_states $block]

# threshold voltage swaps on the routed wires
# A cell's flavours share one layout apart from the implant, so a swap needs no
# new route. Flops, clock gates and the tree keep their flavour.
set flavours {R L SL}
proc swap_flavour {cell step} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match clk* [$inst getName]] ||
      [string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet */$base[lindex $::flavours $index]]
  if {![llength $lib_cell]} {
    return 0
  }
  replace_cell $cell [lindex $lib_cell 0]
  return 1
}

# setup at the slow corner, cells with room for hold made faster
# repair_timing offers no flavour-only move: its swap also trades a delay cell
# for a buffer of another layout. The cells are gathered before any swap,
# because a swap invalidates the paths.
proc swap_on_paths {delay slack_limit room step} {
  set cells {}
  set corners [expr {$delay eq "max" ? "slow" : "slow fast"}]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -slack_max $slack_limit] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          dict set cells [get_cells -of_objects $pin] $pin
        }
      }
    }
  }
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set swapped 0
  dict for {cell pin} $cells {
    if {[get_property $pin $other] > $room} {
      incr swapped [swap_flavour $cell $step]
    }
  }
  puts "eco: [dict size $cells] cells on $delay paths under $slack_limit ps, $swapped swapped"
  return $swapped
}
for {set round 1} {$round <= 4} {incr round} {
  if {![swap_on_paths max 10 15 1]} {
    break
  }
}

# hold at both corners, cells with room for setup made slower
for {set round 1} {$round <= 4} {incr round} {
  if {![swap_on_paths min 6 40 -1]} {
    break
  }
}

# only flavours may have changed
proc flavour_free {master} {
  regsub {_(R|L|SL)$} $master {} master
  return $master
}
dict for {name state} [eco::cell_states $block] {
  if {![dict exists $cells_routed $name]} {
    error "$name was added after routing"
  }
  lassign [dict get $cells_routed $name] master location orient
  if {[flavour_free [lindex $state 0]] ne [flavour_free $master] || [lrange $state 1 2] ne [list $location $orient]} {
    error "$name changed in more than its flavour after routing"
  }
}
if {[dict size $cells_routed] != [llength [$block getInsts]] || [eco::net_states $block] ne $nets_routed} {
  error "cells or connections changed after routing"
}

# the swaps applied to the routed database in a session of their own, since this session may
# lack the wires of nets routed again above
set swaps {}
dict for {name state} [eco::cell_states $block] {
  set master [lindex $state 0]
  if {$master ne [lindex [dict get $cells_routed $name] 0]} {
    lappend swaps "$name $master"
  }
}
set file [open $build/6_3_eco_swaps.txt w]
puts -nonewline $file [join $swaps \n]
close $file
puts "eco: [llength $swaps] cells changed flavour on the routed wires"
eco::run_apart $build/logs/6_3_eco_swap.log "
  read_db $build/6_3_eco_routed.odb
  set block \[ord::get_db_block\]
  set file \[open $build/6_3_eco_swaps.txt\]
  set count 0
  foreach line \[split \[read \$file\] \\n\] {
    if {!\[regexp {^(\\S+) (\\S+)\$} \$line -> name master\]} {
      continue
    }
    set inst \[\$block findInst \$name\]
    set new \[\[ord::get_db\] findMaster \$master\]
    if {\$inst eq {NULL} || \$new eq {NULL}} {
      error \"swap \$line: no such cell or master\"
    }
    \$inst swapMaster \$new
    incr count
  }
  close \$file
  if {\$count != [llength $swaps]} {
    error \"\$count of [llength $swaps] swaps applied\"
  }
  write_db $build/6_3_eco.odb
"
file rename -force $build/6_3_eco_routed.spef $build/6_3_eco.spef
file delete $build/6_3_eco_routed.odb $build/6_3_eco_swaps.txt
report_stage eco
