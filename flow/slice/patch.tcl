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
source flow/common/patch.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
eco::record $block
report_stage patch_before

set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
lassign [patch::mend $block $dont_use_patterns \
  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}] resized inserted

# Two rounds: the second mends, on the first round's routed and extracted wires, the load-pin
# slews that the new wires took over the limit again. In slice-route-16 a wire buffer sized from
# BUFx2 to BUFx6f for 303.8 ps on the old wires gave two gates 346 ps once its net was routed
# again. The second round's route takes every net without wires in this session, the first
# round's with them.
set routed 0
for {set round 1} {$round <= 2} {incr round} {
  if {$round == 2} {
    set test_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $test_inputs
    set resized [patch::slews $patch::slew_limit $dont_use_patterns]
    set_case_analysis 0 $test_inputs
    set inserted 0
    puts "patch: round 2, $resized drivers resized on the routed wires"
  }
  if {!($resized || $inserted)} {
    break
  }
  eco::legalize $block
  check_placement -verbose
  set changed [eco::changed_nets $block]
  puts "patch: [dict size [eco::changed_cells $block]] cells added, resized or moved, [llength $changed] nets to route again"
  eco::destroy_wires $changed
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
  # with detailed wires in the database, the global router routes only the nets without wires
  global_route -congestion_iterations 30
  eco::route_apart $block $build 6_3_patch {-signal M2-M5 -clock M4-M5} 30 $reports/patch_drc.rpt
  eco::extract_apart $build/6_3_patch.odb $::env(SLICE_RC_RULES) $build/6_3_patch.spef \
    $build/logs/6_3_patch_extract.log
  set routed 1
}
if {!$routed} {
  write_db $build/6_3_patch.odb
  file copy -force $build/6_3_eco.spef $build/6_3_patch.spef
}

# setup left on the patched wires, mended by flavour alone, so that no net is routed again
# slice-route-16's patch stage left one endpoint at -0.7 ps at SS, from u_table.compare_forward
# into a tracker entry, through cells of the R flavour.
set cells_patched [eco::cell_states $block]
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set count [flavour::swap_on_paths max 5 15 1]
  if {!$count} {
    break
  }
  incr swapped $count
}
if {$swapped} {
  flavour::apply_apart $block $cells_patched $build/6_3_patch.odb $build/6_3_patch.odb \
    $build/logs/6_3_patch_swap.log
}
report_stage patch
