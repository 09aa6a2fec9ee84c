source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_3_route.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(SLICE_DONT_USE)
set build $::env(SLICE_BUILD)
set reports $build/reports
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "6_3_route.odb has no global routes"
}

# extracted wires, each corner with its own annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLICE_RC_RULES)
write_spef $build/6_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_route.spef
}
report_stage eco_before

# cells and connections before the changes
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# register clock pins over the clock slew limit
# A leaf buffer can drive a flop far from its cluster over a long wire. Such
# flops get a buffer of their own, halfway along the wire, and 64 ps at the
# slow corner keeps them under 60 ps at the typical one.
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 64} {
    lappend slow_clock_pins [list $pin $slew]
  }
}
set slow_clock_pins [lrange [lsort -real -decreasing -index 1 $slow_clock_pins] 0 7]
set micron [$block getDbUnitsPerMicron]
set leaf_count 0
foreach entry $slow_clock_pins {
  lassign $entry pin slew
  set term [sta::sta_to_db_pin $pin]
  set driver [[[$term getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$term getInst] getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $micron}]
  set y [expr {($driver_y + $load_y) / 2.0 / $micron}]
  puts [format "eco: %s clock slew %.1f ps, buffered at %.2f %.2f um" [get_full_name $pin] $slew $x $y]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name clkbuf_eco_$leaf_count -net_name clknet_eco_$leaf_count
  incr leaf_count
}

# slew and capacitance, shift paths included
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs

# setup, then hold with the delay cells freed
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $::env(SLICE_DONT_USE)

# legal placement of the added and resized cells only
proc changed_cells {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
}
set changed [changed_cells $block $cells_before]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set changed [changed_cells $block $cells_before]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr rerouted
    continue
  }
  foreach term [$net getITerms] {
    if {[dict exists $changed [[$term getInst] getName]]} {
      incr rerouted
      break
    }
  }
}
puts "eco: [dict size $changed] cells added, resized or moved, $rerouted nets changed"

# every signal net routed again, as in the route stage
# An incremental detailed route read the existing wires back with over 6,000
# nets open and stopped in its first pass (checkConnectivity), so every signal
# wire is removed and the block is routed afresh.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 30 -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# violations left by the router
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
if {![design_is_routed]} {
  error "unrouted nets are left"
}
if {$violations > 0} {
  write_db $build/6_3_eco_violations.odb
  error "$violations routing violations are left (reports/eco_drc.rpt, 6_3_eco_violations.odb)"
}

# the database is written ahead of extraction
# extract_parasitics reorders every wire and drops the router's patches
# (min-area, via enclosure), which the saved layout must keep.
write_db $build/6_3_eco.odb

# timing on the new wires
extract_parasitics -ext_model_file $::env(SLICE_RC_RULES)
write_spef $build/6_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
report_stage eco
