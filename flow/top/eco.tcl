set input 6_3_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../common/eco.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$input has no global routes"
}

eco::extract_apart $build/$input $::env(TOP_RC_RULES) $build/6_3_route.spef \
  $build/logs/6_3_eco_extract_route.log
report_stage eco_before
eco::record $block

# the top's clock leaves brought together again on the extracted wires, since routing moved
# whole gate trees apart (top-route-4: the registers below clock_gates_1 at 446.9 to 534.2 ps
# and those below clock_gates_2 at 419.2 to 500.9 ps at SS, balanced at the tree stage).
# Where the top's latest registers are later than the slices' latest, the slices' clock pins
# are padded first, by the nearest whole number of 27 ps. On top-route-4's routed database
# (top registers up to 534.2 ps, the slices' 419.2 to 511.5 ps at SS) one pad a tap and the
# leaf pass took the core skew over both levels from 114.9 to 92.4 ps at SS and from 102.5
# to 77.4 ps at FF, in the flow's estimate; a tap pad came out at 50.6 ps there. The leaves then come up to the slices' latest
# register at most, so that the pass cannot move the two levels further apart. The pads' own
# nets are estimated from placement, the others keep their extraction.
set slice_library [lindex $::env(SLOW_LIBS) end]
lassign [htree::slice_range $slice_library slow] slice_earliest slice_latest
set top_latest [tcl::mathfunc::max {*}[lmap leaf [htree::leaves slow] {lindex $leaf 1}]]
set tap_pads [expr {max(0, int(round(($top_latest - $slice_latest) / 27.0)))}]
utl::info FLW 24 [format "repair stage clocks at SS: slices' registers %.1f to %.1f ps, top's latest %.1f ps, %d pads a tap" \
  $slice_earliest $slice_latest $top_latest $tap_pads]
proc estimate_new_nets {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set clock_pads [htree::pad_taps $tap_pads]
if {$clock_pads} {
  estimate_new_nets $build/6_3_route.spef
}
# each column's tap buffers get the master that brings its taps nearest the latest column's
# (on top-route-7's routed database, in a trial of this pass: tap spread 19.4 to 2.4 ps at SS
# and 17.5 to 11.3 ps at FF)
htree::trim_taps {slow fast}
lassign [htree::slice_range $slice_library slow] slice_earliest slice_latest
set leaf_pads [htree::balance_leaves slow 27.0 $slice_latest]
if {$leaf_pads} {
  estimate_new_nets $build/6_3_route.spef
}
if {$clock_pads || $leaf_pads} {
  report_stage eco_clocks
}

# the trunk keeps its wires; its rule is off while the global router runs (GRT-0228)
set htree_nets [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
set htree_rules {}
foreach net $htree_nets {
  lappend htree_rules [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
set_dont_touch [get_nets {core_clk htree_* clock_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_*}]

# slew and capacitance with scan_en and test_mode free, then setup and hold with the delay
# cells freed. the unchanged nets keep their extracted parasitics and the changed ones are
# estimated from placement. Setup repair removes no buffers, so that no two routed nets are
# merged into one that has to be routed again whole.
est::set_parasitics_src placement
set_max_fanout 24 [current_design]
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# hold with a margin of 8 ps; the changed nets are estimated from placement here, and a margin
# of 5 ps read -10.9 ps at SS once they were routed and extracted (top-route-3). The patch stage
# after this one mends what routing moves below 4 ps with a few cells. A margin of 15 ps
# (top-route-8) took 10,130 delay cells for 11,680 endpoints, most within 15 ps of it, and
# 22,974 nets to route again.
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 20} message]} {
  utl::warn FLW 14 "hold repair stopped: $message"
}
set_dont_use $dont_use
join_regions
eco::legalize $block
check_placement -verbose

# changed nets routed again
# On a database with detailed wires, global_route routes only the nets without wires and leaves
# the other nets' guides alone. The incremental global route kept the old guides of port nets
# whose hold buffer had moved a row.
set changed [eco::changed_nets $block]
eco::destroy_wires $changed
utl::info FLW 15 "ECO: [dict size [eco::changed_cells $block]] cells added, resized or moved,\
  [llength $changed] nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt -verbose
foreach net $htree_nets rule $htree_rules {
  $net setNonDefaultRule $rule
}
# a trunk net that lost its wires (a column net whose tap buffers changed master) follows the
# trunk's own guides again, as in the global-route stage
set reguided {}
foreach net $htree_nets {
  if {[$net getName] ne "core_clk" && [$net getWire] eq "NULL"} {
    lappend reguided [$net getName]
  }
}
if {[llength $reguided]} {
  htree::write_guides $reguided
  utl::info FLW 31 "trunk nets routed again in their own guides: $reguided"
}

# the port's net is routed again at the plain width, inside the trunk's own guides: the trunk's
# wider M7 wire over the narrow port pin makes a shape that is not a rectangle (Rect Only),
# which the router cannot mend
set port_net [$block findNet core_clk]
$port_net setNonDefaultRule NULL
eco::destroy_wires [list $port_net]

# detailed route in sessions of their own, restarted on DRT-1231 (eco::route_apart). With the
# first route's wires kept, the router stopped on DRT-1231 in each of four sessions of
# top-route-9, 8 to 25 minutes in, each time at a scan pin of a cell that the repair had not
# moved (u_response.gen_column[1].gen_group[1].value[77]/SE, then
# gen_lane[0].u_merge.gen_slice[2].u_buffer.gen_entry[2].data[30]/SI and
# u_response.gen_entry[7].gen_group[3].value[99]/SE); that the kept wires around those pins took
# their access is likely and was not shown. Every signal wire but the trunk's is therefore
# removed, and the whole top is routed again in its guides, as in the first detailed route.
proc prepare_route {block} {
  set kept [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $kept} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 41 "the wires of $removed nets removed, routed again in their guides"
  eco::check_guides $block
}
eco::route_apart $block $build 6_3_eco {-signal M2-M7 -clock M4-M7} 20 $reports/eco_drc.rpt {prepare_route $block}

eco::extract_apart $build/6_3_eco.odb $::env(TOP_RC_RULES) $build/6_3_eco.spef \
  $build/logs/6_3_eco_extract.log
report_stage eco
