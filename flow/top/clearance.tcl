# Clearance beside the clock trunks' wide wires.
#
# The trunk and column nets are 0.16 um wide on M6 and 0.096 um on M7, and the LEF asks
# htree::spacing (0.072 um) between such a wire and any other; the minimum is 0.032 um. Along the
# trunk rows the band that the trunks' guides hold keeps other nets away, but at the short M6
# jogs where a column net's M7 drop meets its M5 via, the detailed router held other wires, and
# once the trunk itself, only 0.032 um off, while reporting no violation: sign-off's routing
# check found four such places on top-route-10 (htree_column_1_out against htree_trunk at
# 387.886 129.904 um and against two signal nets at the spine's edges, htree_column_2_out
# against one).
#
# clearance::clear finds every wire of another net on M6 or M7 nearer than htree::spacing to a
# wide trunk wire and puts a thin obstruction beside the trunk wire there, one minimum spacing
# off it, so that the router can lay no wire nearer than htree::spacing; the net is then routed
# again. Where both are trunk nets, the one with the shorter wire is routed again. Each round of
# the patch stage does this before its route (patch.tcl).
#
# As the patch stage's last step (top.mk), this script reads 6_3_patch_2.odb, reports the places
# left, and writes it as 6_3_patch.odb without the obstructions, whose spacing to the trunk
# sign-off's routing check would judge by the wide-wire rule. With CLEARANCE_CHECK_ONLY it is a
# check that fails on any place found: on top-route-10's final database it found the four places
# of that sign-off check (one of them from both sides).
namespace eval clearance {
  # wire shapes of a net on the given layers, as {layer xMin yMin xMax yMax}; a via counts with
  # its whole outline on each of its two metal layers
  proc shapes {net layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set found {}
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    return $found
  }

  # gap between two boxes that overlap in one direction, or -1 where they overlap in neither
  proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$dx < 0 && $dy < 0} {
      return 0
    } elseif {$dx < 0} {
      return $dy
    } elseif {$dy < 0} {
      return $dx
    }
    return -1
  }

  # every pair of a wide trunk shape and another net's shape closer than the spacing:
  # {trunk_net other_net layer trunk_box other_box}. Wide shapes are found through buckets of
  # 10 um.
  proc conflicts {block trunk_nets} {
    set spacing [ord::microns_to_dbu $htree::spacing]
    set wide [ord::microns_to_dbu 0.033]
    set bucket [ord::microns_to_dbu 10.0]
    set layers {M6 M7}
    set buckets {}
    foreach net $trunk_nets {
      foreach shape [shapes $net $layers] {
        lassign $shape layer x1 y1 x2 y2
        if {min($x2 - $x1, $y2 - $y1) <= $wide} {
          continue
        }
        for {set bx [expr {($x1 - $spacing) / $bucket}]} {$bx <= ($x2 + $spacing) / $bucket} {incr bx} {
          for {set by [expr {($y1 - $spacing) / $bucket}]} {$by <= ($y2 + $spacing) / $bucket} {incr by} {
            dict lappend buckets $layer,$bx,$by [list $net $x1 $y1 $x2 $y2]
          }
        }
      }
    }
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      foreach shape [shapes $net $layers] {
        lassign $shape layer ox1 oy1 ox2 oy2
        set seen {}
        for {set bx [expr {$ox1 / $bucket}]} {$bx <= $ox2 / $bucket} {incr bx} {
          for {set by [expr {$oy1 / $bucket}]} {$by <= $oy2 / $bucket} {incr by} {
            if {![dict exists $buckets $layer,$bx,$by]} {
              continue
            }
            foreach wide_shape [dict get $buckets $layer,$bx,$by] {
              lassign $wide_shape trunk x1 y1 x2 y2
              if {$trunk eq $net || $wide_shape in $seen} {
                continue
              }
              lappend seen $wide_shape
              set gap [gap [list $x1 $y1 $x2 $y2] [list $ox1 $oy1 $ox2 $oy2]]
              if {$gap >= 0 && $gap < $spacing} {
                lappend found [list [$trunk getName] [$net getName] $layer [list $x1 $y1 $x2 $y2] \
                  [list $ox1 $oy1 $ox2 $oy2]]
              }
            }
          }
        }
      }
    }
    return $found
  }

  # an obstruction one minimum spacing off the side of a trunk box that faces the other net's
  # box, as wide as the minimum width, over the other box's extent and htree::spacing past it
  proc obstruct {block layer_name box other} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    set space [$layer getSpacing]
    set reach [ord::microns_to_dbu $htree::spacing]
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    if {$oy1 >= $y2 || $oy2 <= $y1} {
      # beside the box in y: a strip along x, above or below
      if {$oy1 >= $y2} {
        set low [expr {$y2 + $space}]
      } else {
        set low [expr {$y1 - $space - $width}]
      }
      set left [expr {max($x1, $ox1) - $reach}]
      set right [expr {min($x2, $ox2) + $reach}]
      odb::dbObstruction_create $block $layer $left $low $right [expr {$low + $width}]
    } else {
      if {$ox1 >= $x2} {
        set low [expr {$x2 + $space}]
      } else {
        set low [expr {$x1 - $space - $width}]
      }
      set bottom [expr {max($y1, $oy1) - $reach}]
      set top [expr {min($y2, $oy2) + $reach}]
      odb::dbObstruction_create $block $layer $low $bottom [expr {$low + $width}] $top
    }
  }

  # length of a net's wire
  proc spread {net} {
    return [[$net getWire] getLength]
  }

  # one line for each place found
  proc report {found} {
    foreach conflict $found {
      lassign $conflict trunk other layer trunk_box other_box
      puts [format "clearance: %s and %s on %s at %.3f %.3f um" $trunk $other $layer \
        [ord::dbu_to_microns [lindex $other_box 0]] [ord::dbu_to_microns [lindex $other_box 1]]]
    }
  }

  # the places found, printed, with an obstruction beside each trunk wire and the nets to route
  # again returned: where both are trunk nets, the one with the shorter wire (the column net
  # against htree_trunk) is routed again beside the other's obstruction
  proc clear {block trunk_nets} {
    set found [conflicts $block $trunk_nets]
    report $found
    puts "clearance: [llength $found] places nearer than $htree::spacing um to a wide trunk wire"
    set rerouted {}
    set obstructions 0
    foreach conflict $found {
      lassign $conflict trunk other layer trunk_box other_box
      set trunk_net [$block findNet $trunk]
      set net [$block findNet $other]
      if {$net in $trunk_nets && [spread $net] > [spread $trunk_net]} {
        continue
      }
      if {$net ni $rerouted} {
        lappend rerouted $net
      }
      obstruct $block $layer $trunk_box $other_box
      incr obstructions
    }
    if {[llength $found]} {
      puts "clearance: [llength $rerouted] nets to route again, $obstructions obstructions"
    }
    return $rerouted
  }
}

namespace eval clearance {
  # the obstructions of clearance::obstruct taken out of a routed database, in a session of its
  # own: sign-off's routing check reads a database's obstructions, and would find the trunk's
  # wide wire one minimum spacing off them. No other obstruction is expected in the top, so any
  # other stops the session.
  proc strip_apart {db log} {
    eco::run_apart $log [string map [list @DB@ $db] {
      read_db @DB@
      set removed 0
      foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M6 M7} || min([$box getDX], [$box getDY]) != [$layer getWidth]} {
          error "an obstruction that the clearance step did not make"
        }
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
      puts "clearance: $removed obstructions removed"
      write_db @DB@
    }]
  }
}

# sourced by the patch stage for the procedures alone
if {[info exists ::clearance_library]} {
  return
}


# CLEARANCE_INPUT names another database of the build folder, and CLEARANCE_CHECK_ONLY makes the
# step a check that fails where it finds a place
set input [expr {[info exists ::env(CLEARANCE_INPUT)] ? $::env(CLEARANCE_INPUT) : "6_3_patch_2.odb"}]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/../common/eco.tcl
set block [ord::get_db_block]

set trunk_nets [lmap net [get_nets {core_clk htree_*}] {sta::sta_to_db_net $net}]
set found [clearance::conflicts $block $trunk_nets]
clearance::report $found
if {[info exists ::env(CLEARANCE_CHECK_ONLY)]} {
  # the check alone, on any database: a place found fails it
  if {[llength $found]} {
    error "[llength $found] places nearer than $htree::spacing um to a wide trunk wire"
  }
  puts "clearance: no place nearer than $htree::spacing um to a wide trunk wire"
  exit
}

# the places that the second round left are reported; the database goes on without its
# obstructions
if {[llength $found]} {
  utl::warn FLW 48 "[llength $found] places nearer than $htree::spacing um to a wide trunk wire are left"
} else {
  puts "clearance: no place nearer than $htree::spacing um to a wide trunk wire"
}
file copy -force $build/6_3_patch_2.odb $build/6_3_patch.odb
file copy -force $build/6_3_patch_2.spef $build/6_3_patch.spef
clearance::strip_apart $build/6_3_patch.odb $build/logs/6_3_patch_strip.log
