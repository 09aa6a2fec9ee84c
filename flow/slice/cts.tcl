source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/5_2_chains.odb
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use $::env(SLICE_DONT_USE)
set block [ord::get_db_block]

# clock wires are estimated as M5, where the tree's trunks run
# The platform's clock value (51 ohm/um) is well above M5's 19, and would
# make the builder pile up buffers.
set_wire_rc -clock -layer M5

# clock gates at the leaves
# Each gate drives at most gate_part registers within gate_span um straight, from a copy
# placed among them, and the gates are the sinks of one tree. Gates of up to 574 registers
# with a tree of their own below each put the gated registers 120 ps below the gate and up to
# 350 ps below the port.
source flow/common/clock_gates.tcl
set gate_part 24
set gate_span 40
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  incr gate_copies [llength [clock_gates::split $gate $gate_part $gate_span ICGx4_ASAP7_75t_L CLOCK]]
}
utl::info FLW 4 "[llength $gates] clock gates, $gate_copies copies added at the leaves"

# memory clock pins off the tree
# The builder would give the six macros a tree of their own, balanced apart
# from the registers. Their pins join the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock [$inst findITerm clk]
    if {[[$clock getNet] getName] ne "core_clk"} {
      error "[$inst getName] is not clocked by core_clk"
    }
    $clock disconnect
    lappend memory_clocks $clock
  }
}

# the gates are clustered as macros, 12 to a leaf buffer, since the default of 4 adds a level.
# Registers go at most 20 to a leaf buffer: the default let leaves reach 28 against the fanout
# limit of 24 (slice-signoff-4). The builder's dummy loads are left out: an 11 fF inverter on a
# branch net that drives 11 leaf buffers took it over the 64 fF limit.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -macro_clustering_size 12 -macro_clustering_max_diameter 60 -repair_clock_nets -dont_use_dummy_load -apply_ndr none -clk_nets core_clk

# a buffer of its own at each memory clock pin, on the register tree
# The pin loads 25 fF, which on a leaf net would clock the memory 40 to 80 ps
# late. The buffer stands outside the macro's pin edge and is driven from the
# net that feeds the leaf buffer nearest to it, so it is one more leaf. Only
# leaves that reach core_clk through buffers alone are taken, since a leaf
# below a clock gate would stop the memory with that gate. The buffer is a
# BUFx16f like the leaf buffers, since a BUFx8 clocked the memories 10 to 33 ps
# after the register mean at SS, and the BUFx16f 2 ps before to 20 ps after.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && [ungated $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [[$inst findITerm A] getNet]]
  }
}
if {![llength $leaves]} {
  error "the clock tree has no ungated leaf"
}

set memory_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set clearance [ord::microns_to_dbu 3.0]
set memory_buffers {}
foreach clock $memory_clocks {
  set memory [$clock getInst]
  set pin [$clock getBBox]
  set outline [$memory getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $clearance - [$memory_buffer getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  set y [$pin yMin]

  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_[llength $memory_buffers]"]
  lappend memory_buffers $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  $clock connect [odb::dbNet_create $block "[$buffer getName]_clk"]
  [$clock getNet] setSigType CLOCK
  [$buffer findITerm Y] connect [$clock getNet]
  utl::info FLW 3 "[$memory getName]/clk driven by [$buffer getName] from [[lindex $best 1] getName],\
    [format %.1f [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]] um from the nearest leaf buffer"
}

# clock nets over the capacitance limit split in two
# The builder puts no load limit on a branch buffer (one in slice-route-12 drove
# 22 leaf buffers, 87 fF routed at FF). A buffer whose net reads over the limit at
# the fast corner gets a copy beside it, which takes half of its loads across the
# wider side. The copy stays at the branch point, because moving both buffers into
# their halves put the branch wire on the level-1 nets (17 to 45 fF). That run's
# routed clock nets read from 6 fF under to 7 fF over this estimate.
proc split_clock_net {driver name} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[clock_gates::centre [$iterm getInst]]]
    }
  }
  lassign [clock_gates::parts $loads [expr {([llength $loads] + 1) / 2}] [expr {1 << 30}]] kept moved
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_$name]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block clknet_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  utl::info FLW 6 "[$net getName]: [llength $kept] loads kept, [llength $moved] moved to [$copy getName]"
}

set clock_cap_limit 52e-15
set fast [sta::find_scene fast]
set clock_splits 0
while 1 {
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    if {[[sta::find_net [$net getName]] capacitance $fast max] > $clock_cap_limit} {
      lappend over $driver
    }
  }
  if {![llength $over]} {
    break
  }
  if {$clock_splits > 40} {
    error "clock nets still over [expr {$clock_cap_limit * 1e15}] fF after $clock_splits splits"
  }
  foreach driver $over {
    split_clock_net $driver split_$clock_splits
    incr clock_splits
  }
}

# scan chains again, now along the clock leaves
source flow/slice/restitch.tcl

global_connect
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
estimate_parasitics -placement
report_stage cts_unrepaired

# the gate copies' enable and test inputs, with scan_en and test_mode free
# The copies load those nets about eight times as much as the gates that synthesis buffered.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs

# setup, then hold with room for flat timing at the top
# The delay cells (HB*xp67) are barred from synthesis and setup repair, and
# are freed for hold repair alone, where they take far fewer cells.
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $::env(SLICE_DONT_USE)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage cts

write_db $::env(SLICE_BUILD)/6_1_cts.odb
