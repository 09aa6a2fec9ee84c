set input 3_pdn.odb
source [file dirname [info script]]/load.tcl

read_checked_sdc $::env(TOP_SDC)

# cells the optimizer may not use; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The engine's ports are on the east edge, and the specification (Floorplan) puts the decision
# port and the free-line register at the east end of the spine. Left to the placer, the decision
# port's 96 register flops lay 250 um west of their pins (x 723 to 779 um, top-route-4), and
# dec_ready into their multiplexers missed setup by 99.6 ps at the tree stage of top-route-5.
# The flops that the engine's inputs reach, and those that drive its outputs, are held in a
# region at the east end of the spine.
# flops reached from the given ports through logic alone, forward from inputs or backward from
# outputs
proc port_flops {names direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach name $names {
    lappend nets [[$block findBTerm $name] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set port_names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
set engine_inputs [lsearch -all -inline -regexp $port_names {^(dec_ready|fp_valid|fp_ppa\[[0-9]+\])$}]
set engine_outputs [lsearch -all -inline -regexp $port_names \
  {^(dec_(valid|free_valid)|fp_ready|dec_(lpa|ppa|kind|free_ppa|flags)\[[0-9]+\])$}]
set engine_flops [dict merge [port_flops $engine_inputs forward] [port_flops $engine_outputs backward]]
utl::info FLW 22 "engine ports: [llength $engine_inputs] inputs, [llength $engine_outputs] outputs"
set block [ord::get_db_block]
set die [$block getDieArea]
set east [expr {[$die xMax] - [ord::microns_to_dbu 10]}]
set west [expr {[$die xMax] - [ord::microns_to_dbu 70]}]
set low {}
set high {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $west && [$box xMax] >= $east} {
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
}
if {![llength $low] || [dict size $engine_flops] < 100} {
  error "engine port region: [llength $low] rows, [dict size $engine_flops] flops"
}
set region [odb::dbRegion_create $block engine_ports]
odb::dbBox_create $region $west [tcl::mathfunc::min {*}$low] $east [tcl::mathfunc::max {*}$high]
set group [odb::dbGroup_create $region engine_ports]
dict for {name inst} $engine_flops {
  $group addInst $inst
}
utl::info FLW 21 "engine port region: [dict size $engine_flops] flops in x [ord::dbu_to_microns $west] to\
  [ord::dbu_to_microns $east] um, y [ord::dbu_to_microns [tcl::mathfunc::min {*}$low]] to\
  [ord::dbu_to_microns [tcl::mathfunc::max {*}$high]] um"

# global placement, timing driven; the spine is sized for wiring, so cells are kept spread
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1

write_db $build/4_1_gpl.odb
