set input 4_place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
read_checked_sdc $::env(TOP_SDC)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# the register trees run on M4 and M5; the platform's clock estimate (51 ohm/um) would make
# the builder pile up buffers
set_wire_rc -clock -layer M5

# H-tree from the core_clk port to the slice taps and the column roots
htree::build
check_supplies

# The split places each gate copy at the centre of its registers, where two copies can fall on
# one point, and the tree builder then drops one of the two as a sink: on top-route-9,
# clock_gate_split_763 and clock_gate_split_725 stood at (410.724, 102.6) um and 763's clock pin
# was left on no net. The gates and the roots are legalized before the tree.
join_regions
detailed_placement
set_dont_touch [get_nets [htree::trunk_names]]
set_dont_touch [get_cells [htree::trunk_cells]]

# register and gate trees below the column roots, and fabric_clk. the gate trees end at the
# gates, and a second call with other clustering stopped in the builder's characterization
# (CTS-0065), so both kinds take 12 sinks to a leaf buffer
clock_tree_synthesis -clk_nets "[htree::register_tree_nets] [htree::gate_tree_nets]" -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 60 -apply_ndr none
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && ![$inst isBlock] && [$clock_pin getNet] eq "NULL"} {
    error "the tree builder left [$inst getName]/CLK on no net"
  }
}

# propagated clocks from here on, and the trees balanced against the slices' own registers in
# up to three rounds, with the delay of one pad buffer taken as 27 ps at the slow corner (a
# chain of eight came out at 27.8 ps each estimated and 26.9 extracted)
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
estimate_parasitics -placement
unset_dont_touch [get_nets [htree::trunk_names]]
unset_dont_touch [get_cells [htree::trunk_cells]]
# first every leaf of the top to the latest one, once: on top-route-4's tree stage this took
# the top's registers from 525.7..614.7 ps to 576.6..618.9 ps, and a second pass added 539 pads
# for no gain (584.6..627.5 ps). Then the groups and the slices' taps together.
htree::balance_leaves slow 27.0
estimate_parasitics -placement
foreach round {1 2 3} {
  if {![htree::balance [lindex $::env(SLOW_LIBS) end] slow 27.0]} {
    break
  }
  estimate_parasitics -placement
}
set_dont_touch [get_nets [htree::trunk_names]]
set_dont_touch [get_cells [htree::trunk_cells]]
join_regions
detailed_placement
check_supplies

# constraints again, now against the balanced tree
read_checked_sdc $::env(TOP_SDC)
check_endpoints
estimate_parasitics -placement
report_stage cts_unrepaired

# the enable and test inputs of the gate copies, with scan_en and test_mode free
# The test-enable nets reach some 62 gate copies each; global routing put them on the low
# layers, where their wire alone made 423.6 ps of slew at clock_gate_split_510/SE from a
# driver at 25.6 ps (top-route-4), which the repairs on placement estimates did not see. A
# fanout limit of 24, as in the slice, splits them before routing.
set_max_fanout 24 [current_design]
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs

# setup, then hold with a margin of 5 ps at both corners; the delay cells (HB*xp67) are freed
# for hold repair alone, where they take far fewer cells than buffers
# setup repair is capped in iterations to bound the stage's run time; what is left shows in the
# stage report
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# the hold buffers are capped at a fifth of the cells; a run that reaches the cap goes on with
# what it has and the misses show in the stage report
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
  utl::warn FLW 12 "hold repair stopped: $message"
}
set_dont_use $dont_use

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_stage cts

write_db $build/6_1_cts.odb
