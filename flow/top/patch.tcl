# Hold and slew left after the repair stage, mended on its routed, extracted wires by a few
# larger or added cells, whose nets alone are routed again (the slice's patch stage, with the
# top's layers and its clock trunks held).
set input 6_3_eco.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/patch.tcl
# Hold at the slice boundary reads worse flat than on the slice's timing views: top-route-9's
# flat timing read -2.3 ps at FF from slice 5's dq_ppa[26] into its merge buffer, where the top's
# own timing read +3.6 ps or more. The top's patch stage holds 10 ps instead of the slice's 4.
set patch::hold_margin 10
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
eco::record $block
report_stage patch_before

set_dont_touch [get_nets {core_clk htree_* clock_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_*}]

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

if {$resized || $inserted} {
  join_regions
  eco::legalize $block
  check_placement -verbose
  set changed [eco::changed_nets $block]
  puts "patch: [dict size [eco::changed_cells $block]] cells added, resized or moved, [llength $changed] nets to route again"
  eco::destroy_wires $changed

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

  # With the repair stage's wires kept, a stop on DRT-1231 at a pin that this stage did not touch
  # is likely, as in top-route-9's repair stage; after a first stop, every signal wire but the
  # trunk's is removed and the whole top routed again in its guides, as the repair stage does.
  set route_sessions 0
  proc prepare_route {block} {
    incr ::route_sessions
    if {$::route_sessions == 2} {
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
    eco::check_guides $block
  }
  eco::route_apart $block $build 6_3_patch {-signal M2-M7 -clock M4-M7} 20 $reports/patch_drc.rpt {prepare_route $block}
  eco::extract_apart $build/6_3_patch.odb $::env(TOP_RC_RULES) $build/6_3_patch.spef \
    $build/logs/6_3_patch_extract.log
} else {
  write_db $build/6_3_patch.odb
  file copy -force $build/6_3_eco.spef $build/6_3_patch.spef
}
report_stage patch
