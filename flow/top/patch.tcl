# Hold and slew left after the repair stage, mended on its routed, extracted wires by a few
# larger or added cells, whose nets alone are routed again (the slice's patch stage, with the
# top's layers and its clock trunks held).
#
# The stage runs twice (top.mk, TOP_PATCH_ROUND). The first round works on the repair stage's
# database and writes 6_3_patch_1; the second works on the first round's wires and writes
# 6_3_patch_2, which the clearance step (clearance.tcl) takes to 6_3_patch. On top-route-10 the
# first round's route stopped on DRT-1231 and routed the whole top again, and on those new wires
# six load pins came out over 320 ps and three clock pins over 60 ps at TT, none of which the
# round had seen; the second round judges the wires as routed.
set patch_round [expr {[info exists ::env(TOP_PATCH_ROUND)] ? $::env(TOP_PATCH_ROUND) : 1}]
if {$patch_round == 1} {
  set source_stem 6_3_eco
  set stem 6_3_patch_1
  set tag patch_1
} elseif {$patch_round == 2} {
  set source_stem 6_3_patch_1
  set stem 6_3_patch_2
  set tag patch
} else {
  error "TOP_PATCH_ROUND is $patch_round, 1 or 2 expected"
}
set input $source_stem.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/patch.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$source_stem.spef
}
eco::record $block
report_stage ${tag}_before

# a database whose H-tree rule predates the LEF's wide-wire spacing (top-route-10, built before
# the rule took 0.072 um) has the rule's spacing raised here, so that this stage's route moves the
# wires beside the trunk
set rule [$block findNonDefaultRule htree]
if {$rule ne "NULL"} {
  foreach layer {M6 M7} {
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] < [ord::microns_to_dbu $htree::spacing]} {
      utl::warn FLW 45 "H-tree rule on $layer: spacing [ord::dbu_to_microns [$layer_rule getSpacing]] um raised\
        to $htree::spacing um"
      $layer_rule setSpacing [ord::microns_to_dbu $htree::spacing]
    }
  }
}

set_dont_touch [get_nets {core_clk htree_* clock_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_*}]

# Clock pins over sign-off's 60 ps at TT: top-route-9 had 28, at 81.0 ps at worst, on register-tree
# leaves whose twelve loads span up to 118 um (a BUFx16f driving them) and on gate copies driving
# 24 loads (ICGx4). At SS the same pins read 1.34 to 1.42 times their TT slew, so a pin over 78 ps
# at SS is mended, before the hold passes, since the mend moves its arrival by a few ps: a gate
# copy takes the next larger gate that brings its pins under that, and a leaf buffer gets a second
# one of its master halfway to its pins over it, which then drives them.
proc clock_leaves {threshold} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin slew_max]
    if {[string match gen_slice* [get_full_name $pin]] || $value eq "" || $value <= $threshold} {
      continue
    }
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set mended 0
  dict for {net_name pins} $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} {
      puts "patch: clock net $net_name left, no single driving cell"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} $master -> dc flavour]} {
      set done 0
      foreach larger {ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
        set candidate [get_lib_cells -quiet */${larger}_ASAP7_75t_$flavour]
        if {![llength $candidate] || [[[ord::get_db] findMaster [get_name [lindex $candidate 0]]] getWidth] <=
            [[$inst getMaster] getWidth]} {
          continue
        }
        replace_cell $cell [lindex $candidate 0]
        set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$after <= $threshold} {
          puts [format "patch: clock %s %.1f ps -> %.1f ps, gate %s %s -> %s" $net_name $worst $after \
            [get_full_name $cell] $master [get_name [lindex $candidate 0]]]
          set done 1
          break
        }
      }
      if {!$done} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts [format "patch: clock %s %.1f ps left, no larger gate mends it" $net_name $worst]
        continue
      }
    } elseif {[sta::sta_to_db_net $net] ne "NULL" && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [patch::pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [patch::pin_xy $driver] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0}]
      set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0}]
      set added [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
        -load_pins $pins -location [list $x $y] -buffer_name clock_patch -net_name clock_patch_net]]
      [[$added findITerm Y] getNet] setSigType CLOCK
      set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      puts [format "patch: clock %s %.1f ps -> %.1f ps, %s %s at %.1f %.1f um drives %d pins" $net_name $worst \
        $after [$added getName] $master $x $y [llength $pins]]
    } else {
      puts [format "patch: clock %s %.1f ps left, its net is held" $net_name $worst]
      continue
    }
    incr mended
  }
  puts "patch: $mended clock nets mended"
  return $mended
}
# The first round's route usually ends in a route of the whole top (DRT-1231, below), whose new
# wires move slews: on top-route-10 six load pins and three clock pins came out over the limits
# that the round had met. The first round therefore mends clock pins over 70 ps at SS, and sizes
# up the drivers of load pins over 270 ps (margin_resize); the second judges the wires as routed,
# at 78 ps. Both rounds split a net only over patch::slew_limit (305 ps): on top-route-11 a split
# at the first round's earlier margin of 270 ps put a BUFx4 on u_response.occupied ahead of five
# clock-gate enables, and setup fell from -11.9 to -64.0 ps at SS.
if {$patch_round == 1} {
  set clock_threshold 70
} else {
  set clock_threshold 78
}
if {[catch {clock_leaves $clock_threshold} clock_mended]} {
  utl::warn FLW 46 "clock leaves not mended: $clock_mended"
  set clock_mended 0
}

# the driver of each load pin over the margin sized up within its function and flavour, as
# patch::slews does, but never split: a pin that no larger driver brings under the margin is left
# to patch::mend at the limit. Judged in both modes.
proc margin_resize {margin dont_use} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  set resized 0
  dict for {name value} [slew::over $margin] {
    set value [get_property [get_pins $name] slew_max]
    if {$value <= $margin} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set before [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [$inst isBlock] || [$inst isDoNotTouch] ||
        [string match clk* [$inst getName]]} {
      continue
    }
    set mended 0
    foreach larger [patch::larger_masters $before $dont_use] {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      set after [get_property [get_pins $name] slew_max]
      if {$after <= $margin} {
        puts [format "patch: margin %s %.1f ps -> %.1f ps, driver %s %s -> %s" $name $value $after \
          [get_full_name $cell] $before $larger]
        set mended 1
        incr resized
        break
      }
    }
    if {!$mended} {
      replace_cell $cell [lindex [get_lib_cells */$before] 0]
      puts [format "patch: margin %s %.1f ps left, no larger %s brings it under %g ps" $name $value $before $margin]
    }
  }
  set_case_analysis 0 $test_inputs
  puts "patch: $resized drivers sized up to the margin of $margin ps"
  return $resized
}
set setup_resized [patch::setup_resize $dont_use 3.0 500]

set margin_resized 0
if {$patch_round == 1} {
  set margin_resized [margin_resize 270 $dont_use]
}

lassign [patch::mend $block $dont_use \
  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}] resized inserted

# A flop keeps its size in patch::mend, and a slice's output driver is the slice's, so a load pin
# over the limit behind a flop or a slice pin is mended by splitting its net with a buffer halfway
# to the far loads: top-route-9's patch stage left thirteen such pins, up to 364.7 ps. Judged in
# both modes, as patch::mend judges slews.
proc split_flop_nets {limit} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  set split_nets {}
  dict for {name value} [slew::over $limit] {
    set net [get_nets -of_objects [get_pins $name]]
    if {[get_full_name $net] in $split_nets || [get_property [get_pins $name] slew_max] <= $limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {!([[$inst getMaster] isSequential] || [$inst isBlock]) || [$inst isDoNotTouch]} {
      continue
    }
    lappend split_nets [get_full_name $net]
    patch::split_wire $net $driver $limit [[$inst getMaster] getName]
  }
  set_case_analysis 0 $test_inputs
  puts "patch: [llength $split_nets] nets of flops and slice pins split"
  return [llength $split_nets]
}
incr resized [split_flop_nets $patch::slew_limit]

# Hold on paths launched at a port or at a slice pin reads worse at sign-off and flat than here:
# top-route-9's sign-off read -4.6 ps at SS from wr_line[383] into its ingress entry where this
# stage read +5.6 ps or more (the reference register of the port budgets, chosen here over both
# corners at once, is not the one that sign-off chooses at one corner), and its flat timing, whose
# reference register is chosen over both levels, read -14.0 ps there; flat timing also read -2.3 ps
# at FF from slice 5's dq_ppa[26] into its merge buffer, against +3.6 ps or more here. Such paths
# alone get patch::holds once more, with the other launches set aside: paths from ports to 20 ps,
# then paths from slice pins to 12 ps. On top-route-9's final database, 1 endpoint at SS and 6 at
# FF were under 14 ps on paths from ports, and 6 at SS and 151 at FF under 12 ps on paths from
# ports and slice pins, against 3,503 at FF on all paths.
proc hold_boundary {block delay_cells margin set_aside} {
  set_false_path -hold -from $set_aside
  set inserted [patch::holds $block {fast slow} $margin $patch::setup_room $delay_cells hold_boundary]
  unset_path_exceptions -hold -from $set_aside
  return $inserted
}
set register_clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set top_clock_pins [get_pins [lsearch -all -inline -not -glob $register_clock_pins gen_slice*]]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set from_ports [hold_boundary $block $delay_cells 20 [get_pins $register_clock_pins]]
set from_slices [hold_boundary $block $delay_cells 12 $top_clock_pins]
puts "patch: hold cells on paths from ports $from_ports, from slice pins $from_slices"
incr inserted [expr {$from_ports + $from_slices}]
incr resized $clock_mended
incr resized $margin_resized
incr resized $setup_resized
set_dont_use $dont_use

# Each round also routes again the nets that came nearer than the LEF's wide-wire spacing to a
# clock trunk (clearance.tcl), beside thin obstructions, in the same route. The obstructions stay
# through the first round's route of the whole top, if it comes to that, so the places found on
# the repair stage's wires stay clear; the second round looks at the first round's wires.
set ::clearance_library 1
source [file dirname [info script]]/clearance.tcl
set clearance_nets [clearance::clear $block [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]]

if {$resized || $inserted || [llength $clearance_nets]} {
  join_regions
  eco::legalize $block
  check_placement -verbose
  set changed [eco::changed_nets $block]
  puts "patch: [dict size [eco::changed_cells $block]] cells added, resized or moved, [llength $changed] nets to route again"
  eco::destroy_wires $changed
  eco::destroy_wires $clearance_nets

  # the trunk keeps its wires; its rule is off while the global router runs (GRT-0228)
  set htree_nets [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
  set htree_rules {}
  foreach net $htree_nets {
    lappend htree_rules [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_iterations 30 -congestion_report_file $reports/patch_congestion.rpt -verbose
  foreach net $htree_nets rule $htree_rules {
    $net setNonDefaultRule $rule
  }
  set reguided [lmap net $clearance_nets {expr {$net in $htree_nets ? [$net getName] : [continue]}}]
  if {[llength $reguided]} {
    htree::write_guides $reguided
  }

  # With the repair stage's wires kept, a stop on DRT-1231 at a pin that this stage did not touch
  # is likely, as in top-route-9's repair stage; after a first stop in the first round, every
  # signal wire but the trunk's is removed and the whole top routed again in its guides, as the
  # repair stage does. The second round routes its own nets only, in one session: a stop keeps
  # the first round's database, with a warning. Tried on top-route-10's patch database, such a
  # session ran 45 minutes at 4 threads before it stopped on DRT-1231 at the SE pin of an
  # untouched scan flop, so a second session is not tried.
  set route_sessions 0
  proc prepare_route {block} {
    incr ::route_sessions
    if {$::patch_round == 1 && $::route_sessions == 2} {
      set kept [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
      set removed 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $kept} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
      utl::warn FLW 42 "detailed route stopped on DRT-1231: the wires of $removed nets removed, routed again in their guides"
    }
    if {$::patch_round == 2 && $::route_sessions > 1} {
      error "the second round's detailed route stopped"
    }
    eco::check_guides $block
  }
  if {[catch {eco::route_apart $block $build $stem {-signal M2-M7 -clock M4-M7} 20 $reports/${tag}_drc.rpt \
      {prepare_route $block}} failure]} {
    if {$patch_round == 1} {
      error $failure
    }
    utl::warn FLW 47 "patch round 2 not routed ($failure): the first round's database is kept"
    file copy -force $build/$source_stem.odb $build/$stem.odb
    file copy -force $build/$source_stem.spef $build/$stem.spef
    exit
  }
  eco::extract_apart $build/$stem.odb $::env(TOP_RC_RULES) $build/$stem.spef \
    $build/logs/${stem}_extract.log
} else {
  write_db $build/$stem.odb
  file copy -force $build/$source_stem.spef $build/$stem.spef
}
report_stage $tag
