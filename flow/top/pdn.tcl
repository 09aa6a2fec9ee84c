set input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the spine, M5 straps there to lift them, then M6 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
# the slices draw their current through their own M5 supply straps, 0.12 um wide, so most of
# their drop lies on M5 between the M6 straps that cross them. M6 at 5.4 um and M7 to M9 at
# half the plain pitch took the slices' supply drop from 5.0% to 1.8%
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
# M8 and M9 straps of 1 um or more need 1 um to their neighbour (the kit's design rule manual,
# M8-M9 rules, M8.S.8); with 0.4 um, the unfinished DRC of top-route-4-phys had 116 M8.S.8
# and 119 M9.S.8 markers
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via arrays break the cut spacing rules above M5
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M6 straps land on their M5 supply straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells ddf_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M5 M6}

pdngen

# The M6 straps run to the west and east die edges, where the ports are on M6: 33 of the
# 1,455 pins lay on a strap (ahb_haddr[14] on VDD, ahb_haddr[23] on VSS and 31 more on
# top-route-4), which sign-off's LVS reads as shorts. The straps stop 1 um short of both
# edges, and the supply pins that pdngen put at their ends on M6 go; the supply pins on M9
# stay.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 1.0]
set trimmed 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer eq "NULL" || [$layer getName] ne "M6"} {
        continue
      }
      if {[$box xMin] > [$die xMin] + $margin && [$box xMax] < [$die xMax] - $margin} {
        continue
      }
      set left [expr {max([$box xMin], [$die xMin] + $margin)}]
      set right [expr {min([$box xMax], [$die xMax] - $margin)}]
      if {$right > $left} {
        odb::dbSBox_create $swire $layer $left [$box yMin] $right [$box yMax] [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set dropped [expr {[llength [$bpin getBoxes]] - [llength $kept]}]
      if {!$dropped} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr removed $dropped
    }
  }
}
utl::info FLW 25 "M6 straps: $trimmed ends stopped 1 um short of the die edge, $removed supply pin shapes on M6 removed"

# the layers of a via box of a special wire
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The vias from the M7 straps onto the M6 straps' trimmed ends stay behind with their M6
# landing: at the east edge the last M7 strap (x 1031.8 to 1032.344 um) lies over the ports,
# and its vias onto M6 shorted 8 of them to VDD in top-route-6's routing and LVS checks. A
# via with an M6 landing outside the trimmed straps goes.
set orphans 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || "M6" ni [via_layers $box]} {
        continue
      }
      if {[$box xMin] < [$die xMin] + $margin || [$box xMax] > [$die xMax] - $margin} {
        odb::dbSBox_destroy $box
        incr orphans
      }
    }
  }
}
utl::info FLW 29 "$orphans supply vias onto M6 beyond the straps' ends removed"

# no signal pin on a supply shape of its layer, vias' landings included; the pins are on M6 and M7
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # a via's landings count on both of its layers
        foreach name [via_layers $box] {
          if {$name in {M6 M7}} {
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M6 M7}} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer && [$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
          lappend touching [$bterm getName]
          break
        }
      }
    }
  }
}
if {[llength $touching]} {
  error "[llength $touching] signal pins touch a supply shape: [lrange $touching 0 9]"
}

# every supply pin on its net and every net reached by the grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      incr floating
      utl::warn FLW 1 "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}
if {$floating} {
  error "$floating supply pins unconnected"
}
check_power_grid -net VDD -error_file $reports/pdn_vdd_errors.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss_errors.rpt

write_db $build/3_pdn.odb
