source flow/common/scan_chains.tcl
set block [ord::get_db_block]
set chain_count 4

# chains from placement taken apart
set scan_flops [scan_chains::scan_flops $block]
foreach inst $scan_flops {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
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
foreach inst $scan_flops {
  set centre [scan_chains::centre [$inst getBBox]]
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

# one band of clusters a chain, west to east, with about equal flop counts
# A chain runs through whole clusters, so that most of its steps join flops on
# one leaf of the clock tree and need no hold delay.
set total [dict size $flops]
set bands {}
set running 0
foreach centre [lsort -integer -index 0 $centres] {
  set count [lindex $centre 3]
  set chain [expr {min($chain_count - 1, int(($running + $count / 2.0) * $chain_count / $total))}]
  dict lappend bands $chain $centre
  incr running $count
}

set column_width [expr {10 * [$block getDbUnitsPerMicron]}]
set port_x [lindex [scan_chains::pin_centre [$block findBTerm "scan_in\[0\]"]] 0]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $bands $chain]} {
    error "scan chain $chain has no flops"
  }
  set band [lsort -integer -index 0 [dict get $bands $chain]]
  set order [scan_chains::loop_order $band $port_x $column_width]

  # nearest neighbour inside each cluster
  set position [scan_chains::pin_centre [$block findBTerm "scan_in\[$chain\]"]]
  set members {}
  foreach centre $order {
    set left [dict get $clusters [lindex $centre 2]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $left {
        set d [scan_chains::distance $position $entry]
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
  dict set chains $chain [scan_chains::synchronizer_safe $chain $members]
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

proc add_buffer {master name input location {output NULL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_net"]
  }
  [$buffer findITerm Y] connect $output
  return $output
}

# stitching
# A step between two clusters that leaves a flop output shared with logic
# goes through a buffer of its own. Hold repair then delays only the scan
# branch, and the functional path keeps its timing.
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set isolated 0
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # port buffers, at the pins
  set previous [add_buffer $port_master "scan_in_buffer_$chain" [$scan_in getNet] [scan_chains::pin_centre $scan_in]]
  set previous_clock ""
  set points [list [scan_chains::pin_centre $scan_in]]
  foreach inst $members {
    lassign [dict get $flops $inst] x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock && [feeds_logic $previous]} {
      set previous [add_buffer $isolation_master "scan_isolate_$isolated" $previous [list $x $y]]
      incr isolated
    }
    set previous [scan_chains::link $block $inst $previous]
    set previous_clock $clock
    lappend points [list $x $y]
  }

  lappend points [scan_chains::pin_centre $scan_out]
  set port_net [$block findNet [$scan_out getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_out getName]]
  }
  $scan_out connect $port_net
  add_buffer $port_master "scan_out_buffer_$chain" $previous [scan_chains::pin_centre $scan_out] $port_net
  scan_chains::log_chain $chain [llength $members] $points
}
scan_chains::write_report $::env(SLICE_BUILD)/reports/scan_chains.txt \
  [dict map {chain members} $chains {lmap inst $members {$inst getName}}]
utl::info FLW 4 "$isolated scan steps between clock leaves buffered apart from logic"
scan_chains::check_connected $block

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
