set input 6_3_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$input has no global routes"
}

# changed cells and nets of a repair on a routed database
namespace eval eco {
  variable cells {}
  variable nets {}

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

  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  proc record {block} {
    variable cells
    variable nets
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [cell_state $inst]
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
      }
    }
  }

  proc changed_cells {block} {
    variable cells
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
        dict set changed $name 1
      }
    }
    return $changed
  }

  # only the added and resized cells move in legalization
  proc legalize {block} {
    set changed [changed_cells $block]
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
  }

  # signal nets whose pins changed, or whose cells were added, resized or moved
  proc changed_nets {block} {
    variable nets
    set changed [changed_cells $block]
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        lappend found $net
        continue
      }
      foreach term [$net getITerms] {
        if {[dict exists $changed [[$term getInst] getName]]} {
          lappend found $net
          break
        }
      }
    }
    return $found
  }
}

# extracted wires, each corner with its own annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RC_RULES)
write_spef $build/6_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_route.spef
}
report_stage eco_before
eco::record $block

# the trunk keeps its wires; its rule is off while the global router runs (GRT-0228)
set htree_nets [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
set htree_rules {}
foreach net $htree_nets {
  lappend htree_rules [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
set_dont_touch [get_nets {core_clk htree_* clock_*}]
set_dont_touch [get_cells {htree_* clock_registers_* clock_gates_* clock_large_gates_*}]

# slew and capacitance with scan_en and test_mode free, then setup and hold with the delay
# cells freed. the unchanged nets keep their extracted parasitics and the changed ones are
# estimated from placement. Setup repair removes no buffers, because merging two nets inside
# an open incremental route stopped the global router (GRT-0013).
global_route -start_incremental
est::set_parasitics_src placement
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
  utl::warn FLW 14 "hold repair stopped: $message"
}
set_dont_use $dont_use
eco::legalize $block
check_placement -verbose

set changed [eco::changed_nets $block]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 15 "ECO: [dict size [eco::changed_cells $block]] cells added, resized or moved,\
  [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach net $htree_nets rule $htree_rules {
  $net setNonDefaultRule $rule
}

# the port's net is routed again at the plain width: the trunk's wider M7 wire over the narrow
# port pin makes a shape that is not a rectangle (Rect Only), which the router cannot mend
set port_net [$block findNet core_clk]
$port_net setNonDefaultRule NULL
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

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

# the database is written ahead of extraction, which reorders the wires and drops the
# router's patches
write_db $build/6_3_eco.odb

extract_parasitics -ext_model_file $::env(TOP_RC_RULES)
write_spef $build/6_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
report_stage eco
