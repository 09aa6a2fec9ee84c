# Hold and slew left after the flavour stage, mended on the routed, extracted wires by a few
# cells, whose nets alone are routed again.
# The clean rebuild of the slice (slice-route-7) left one hold miss at FF (-5.3 ps, a scan
# input u_pointers.storage[46]/SI fed straight from its neighbour over 9 ps of wire, with 61 ps
# of clock skew between the two) and two load pins over the 320 ps slew limit (324.5 and
# 325.6 ps) behind drivers that had no faster flavour left. Neither can be mended without a
# new cell or a larger one, and a whole new route (the ECO stage's) moves every path again.
source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_3_slew.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source flow/common/eco.tcl
source flow/common/slew.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
eco::record $block
report_stage patch_before

# limits of this stage: load-pin slew under 305 ps (the limit is 320), hold slack of 4 ps at
# both corners, and a hold cell only where the endpoint keeps 60 ps of setup
set slew_limit 305
set hold_margin 4
set setup_room 60
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the next larger cells of a master's own function and flavour, smallest first
proc larger_masters {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return {}
  }
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  set found {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {$name eq $master_name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} {
      continue
    }
    set skip 0
    foreach pattern $::dont_use_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set other [[ord::get_db] findMaster $name]
    if {$skip || $other eq "NULL"} {
      continue
    }
    set other_area [expr {wide([$other getWidth]) * [$other getHeight]}]
    if {$other_area > $area} {
      lappend found [list $other_area $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# slews, with the test inputs free, since they are judged in both modes
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set resized 0
dict for {name value} [slew::over $slew_limit] {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver is_port]} {
    puts [format "patch: %s %.1f ps, driven by a port or no single cell" $name $value]
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set before [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] || [string match clk* [$inst getName]]} {
    puts [format "patch: %s %.1f ps, its driver %s (%s) is a flop or in the clock tree" $name $value [get_full_name $cell] $before]
    continue
  }
  set mended 0
  foreach larger [larger_masters $before] {
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    set after [get_property [get_pins $name] slew_max]
    if {$after <= $slew_limit} {
      puts [format "patch: %s %.1f ps -> %.1f ps, driver %s %s -> %s" $name $value $after [get_full_name $cell] $before $larger]
      set mended 1
      incr resized
      break
    }
  }
  if {!$mended} {
    replace_cell $cell [lindex [get_lib_cells */$before] 0]
    puts [format "patch: %s %.1f ps, no larger %s mends it" $name $value $before]
  }
}
set_case_analysis 0 $test_inputs

# hold: a delay cell in front of each endpoint under the margin at either corner
set endpoints {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts "patch: hold at port [get_full_name $pin] left to the top"
      continue
    }
    dict set endpoints [get_full_name $pin] [get_property $path slack]
  }
}
set inserted 0
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
dict for {name slack} $endpoints {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup ne "" && $setup < $setup_room} {
    puts [format "patch: hold %.1f ps at %s left, its setup slack is %.1f ps" $slack $name $setup]
    continue
  }
  set mended 0
  foreach delay_cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
    incr inserted
    set buffer hold_patch_$inserted
    insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] -load_pins [list [get_pins $name]] \
      -buffer_name $buffer -net_name hold_patch_net_$inserted
    set after [get_property [get_pins $name] slack_min]
    if {$after >= $hold_margin} {
      puts [format "patch: hold %s %.1f ps -> %.1f ps, %s %s" $name $slack $after $buffer $delay_cell]
      set mended 1
      break
    }
    # a larger delay cell in its place
    set inst [$block findInst $buffer]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr inserted -1
  }
  if {!$mended} {
    puts [format "patch: hold %.1f ps at %s, no delay cell mends it" $slack $name]
  }
}
set_dont_use $dont_use_patterns
puts "patch: $resized drivers resized, $inserted hold cells inserted"

if {$resized || $inserted} {
  eco::legalize $block
  check_placement -verbose
  set changed [eco::changed_nets $block]
  puts "patch: [dict size [eco::changed_cells $block]] cells added, resized or moved, [llength $changed] nets to route again"
  eco::destroy_wires $changed
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
  # with detailed wires in the database, the global router routes only the nets without wires
  global_route -congestion_iterations 30
  set route_script "
    source flow/common/eco.tcl
    read_db $build/6_3_patch_unrouted.odb
    set_routing_layers -signal M2-M5 -clock M4-M5
    detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
    eco::check_routed $reports/patch_drc.rpt $build/6_3_patch_violations.odb
    write_db $build/6_3_patch_routed.odb
  "
  eco::route_apart $block $build/6_3_patch_unrouted.odb $build/logs/6_3_patch_route $route_script
  eco::extract_apart $build/6_3_patch_routed.odb $::env(SLICE_RC_RULES) $build/6_3_patch.spef \
    $build/logs/6_3_patch_extract.log
  file rename -force $build/6_3_patch_routed.odb $build/6_3_patch.odb
} else {
  write_db $build/6_3_patch.odb
  file copy -force $build/6_3_eco.spef $build/6_3_patch.spef
}
report_stage patch
