set block [ord::get_db_block]
set chain_count 4
set um [$block getDbUnitsPerMicron]

# chains from placement taken apart
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    $port disconnect
  }
}

# scan flops grouped by the clock net at their pins
set flops {}
set clusters {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict set flops $inst [list {*}$centre $clock]
  dict lappend clusters $clock [list {*}$centre $inst]
}
if {[dict size $flops] < $chain_count} {
  error "only [dict size $flops] scan flops found"
}

set centres {}
dict for {clock members} $clusters {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $clock $count]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc serpentine {entries origin direction width} {
  set keyed {}
  foreach entry $entries {
    set column [expr {([lindex $entry 0] - $origin) * $direction / $width}]
    set y [lindex $entry 1]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# one band of clusters a chain, west to east, with about equal flop counts
# A chain runs through whole clusters, so that most of its steps join flops on
# one leaf of the clock tree and need no hold delay. Each chain starts at the
# band edge nearer the scan ports, leaves through the lower half of its band
# and comes back through the upper half.
set total [dict size $flops]
set bands {}
set running 0
foreach centre [lsort -integer -index 0 $centres] {
  set count [lindex $centre 3]
  set chain [expr {min($chain_count - 1, int(($running + $count / 2.0) * $chain_count / $total))}]
  dict lappend bands $chain $centre
  incr running $count
}

set column_width [expr {10 * $um}]
set port_x [lindex [pin_centre [$block findBTerm "scan_in\[0\]"]] 0]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $bands $chain]} {
    error "scan chain $chain has no flops"
  }
  set band [lsort -integer -index 0 [dict get $bands $chain]]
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
  set order [concat [serpentine [lrange $by_height 0 [expr {$half - 1}]] $origin $direction $column_width] \
    [lreverse [serpentine [lrange $by_height $half end] $origin $direction $column_width]]]

  # nearest neighbour inside each cluster
  set position [pin_centre [$block findBTerm "scan_in\[$chain\]"]]
  set members {}
  foreach centre $order {
    set left [dict get $clusters [lindex $centre 2]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set d [distance $position $entry]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend members [lindex $entry 2]
      set position $entry
    }
  }

  # a chain must not end on the first stage of a synchronizer
  if {[string match {*stage1*} [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  dict set chains $chain $members
}

# a flop output that also feeds logic
proc feeds_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc add_buffer {master name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  return $output
}

# stitching
# A step between two clusters that leaves a flop output shared with logic
# goes through a buffer of its own. Hold repair then delays only the scan
# branch, and the functional path keeps its timing. SDFH has only QN, so every
# flop inverts the shifted data once.
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set isolated 0
set report [open $::env(SLICE_BUILD)/reports/scan_chains.txt w]
puts $report "# chain position instance inverted"
puts $report "# inverted: the flop's QN after a shift holds the scan_in bit complemented (odd position)"
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # port buffers, at the pins
  set previous [add_buffer $port_master "scan_in_buffer_$chain" [$scan_in getNet] [pin_centre $scan_in]]
  set previous_clock ""
  set previous_centre [pin_centre $scan_in]
  set length 0
  set position 0
  foreach inst $members {
    incr position
    lassign [dict get $flops $inst] x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock && [feeds_logic $previous]} {
      set previous [add_buffer $isolation_master "scan_isolate_$isolated" $previous [list $x $y]]
      incr isolated
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    set previous_clock $clock
    set length [expr {$length + [distance $previous_centre [list $x $y]]}]
    set previous_centre [list $x $y]
    puts $report "$chain $position [$inst getName] [expr {$position % 2 ? "yes" : "no"}]"
  }

  set length [expr {$length + [distance $previous_centre [pin_centre $scan_out]]}]
  set port_net [$block findNet [$scan_out getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_out getName]]
  }
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[pin_centre $scan_out]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set output_inverted [expr {[llength $members] % 2 ? "inverted" : "not inverted"}]
  utl::info FLW 2 "scan chain $chain: [llength $members] flops, scan_out $output_inverted,\
    [format %.0f [expr {$length / double($um)}]] um between pins"
}
close $report
utl::info FLW 4 "$isolated scan steps between clock leaves buffered apart from logic"

# no scan input left floating
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    error "scan input of [$inst getName] is left unconnected"
  }
}

# nets that only the old chains used
set unused {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [string match *_scan [$net getName]]} {
    lappend unused $net
  }
}
foreach net $unused {
  [lindex [$net getITerms] 0] disconnect
  odb::dbNet_destroy $net
}
