namespace eval scan_chains {
  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc pin_centre {bterm} {
    return [centre [[lindex [$bterm getBPins] 0] getBBox]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
    return $flops
  }

  proc net_driver {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # the clock port behind a flop, through clock gates and buffers
  proc clock_root {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    return ""
  }

  # flops by clock port, one group for each of roots, in their order
  proc by_clock_root {flops roots} {
    set groups [dict create]
    foreach root $roots {
      dict set groups $root {}
    }
    set found {}
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $found $net]} {
        dict set found $net [clock_root $net]
      }
      set root [dict get $found $net]
      if {![dict exists $groups $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
      }
      dict lappend groups $root $inst
    }
    return $groups
  }

  # entries {x y ...} in columns of width from origin, up and down in turn
  proc serpentine {entries origin direction width} {
    set keyed {}
    foreach entry $entries {
      set column [expr {([lindex $entry 0] - $origin) * $direction / $width}]
      set y [lindex $entry 1]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }

  # a band sorted west to east, from its edge nearer port_x out through the lower half and back
  # through the upper half, so that both port wires stay short
  proc loop_order {band port_x width} {
    set west [lindex $band 0 0]
    set east [lindex $band end 0]
    if {abs($port_x - $west) <= abs($port_x - $east)} {
      set origin $west
      set direction 1
    } else {
      set origin $east
      set direction -1
    }
    set by_height [lsort -integer -index 1 $band]
    set half [expr {[llength $by_height] / 2}]
    return [concat [serpentine [lrange $by_height 0 [expr {$half - 1}]] $origin $direction $width] \
      [lreverse [serpentine [lrange $by_height $half end] $origin $direction $width]]]
  }

  # a chain must not end on the first stage of a synchronizer, so the last other flop moves to the end
  proc synchronizer_safe {chain members} {
    set last [llength $members]
    while {$last > 0 && [string match {*stage1*} [[lindex $members $last-1] getName]]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    return [concat [lreplace $members $last-1 $last-1] [list [lindex $members $last-1]]]
  }

  # SDFH has only QN, so every flop inverts the shifted data once
  proc link {block inst previous} {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$output getNet]
  }

  # scan_in straight to scan_out
  # The scan_out port was tied low in the RTL. The tie cell and the buffers
  # placement added behind it are removed.
  proc stitch {block chain members} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set previous [link $block $inst $previous]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set driver [[lindex [$tie_net getITerms] 0] getInst]
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        break
      }
      set input [$driver findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
      set tie_net $next
    }
  }

  proc inversion {count} {
    return [expr {$count % 2 ? "inverted" : "not inverted"}]
  }

  # wire length along points, from the scan_in pin to the scan_out pin
  proc log_chain {chain count points} {
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      incr length [distance [lindex $points $index-1] [lindex $points $index]]
    }
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 2 "scan chain $chain: $count flops, scan_out [inversion $count],\
      [format %.0f [expr {$length / double($um)}]] um between pins"
  }

  proc write_report {path chains} {
    set report [open $path w]
    puts $report "# chain position instance inverted"
    puts $report "# inverted: the flop's QN after a shift holds the scan_in bit complemented (odd position)"
    dict for {chain names} $chains {
      set position 0
      foreach name $names {
        incr position
        puts $report "$chain $position $name [expr {$position % 2 ? "yes" : "no"}]"
      }
    }
    close $report
  }

  proc check_connected {block} {
    set floating 0
    foreach inst [scan_flops $block] {
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr floating
      }
    }
    if {$floating} {
      error "$floating scan inputs are left unconnected"
    }
  }
}
