read_db $::env(SLICE_BUILD)/5_place.odb
set block [ord::get_db_block]
set chain_count 4

# the clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

# scan flops, all on core_clk
set flops {}
set centres {}
set roots {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  if {[dict get $roots $clock_net] ne "core_clk"} {
    error "scan flop [$inst getName] is clocked from '[dict get $roots $clock_net]'"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan input of [$inst getName] is already connected"
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set centres $inst $centre
  lappend flops [list {*}$centre $inst]
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops found"
}

# one band of equal flop count a chain, west to east
# Each chain starts at the band edge nearer the scan ports, runs away from
# them through the lower half of its band and comes back through the upper
# half, in serpentine columns, so that both of its port wires stay short.
set column_width [ord::microns_to_dbu 5.0]
set port_x [[[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox] xMin]
set flops [lsort -integer -index 0 $flops]
set band_size [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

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
    lassign $entry x y inst
    set column [expr {($x - $origin) * $direction / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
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
  set outward [serpentine [lrange $by_height 0 [expr {$half - 1}]] $origin $direction $column_width]
  set inward [lreverse [serpentine [lrange $by_height $half end] $origin $direction $column_width]]
  set members [concat $outward $inward]

  # a chain must not end on the first stage of a synchronizer
  if {[string match {*stage1*} [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  dict set chains $chain $members
}

# stitching
# SDFH has only QN, so every flop inverts the shifted data once.
set report [open $::env(SLICE_BUILD)/reports/scan_chains.txt w]
puts $report "# chain position instance inverted"
puts $report "# inverted: the flop's QN after a shift holds the scan_in bit complemented (odd position)"
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set previous_centre [pin_centre $scan_in]
  set length 0
  set position 0
  foreach inst $members {
    incr position
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    set length [expr {$length + [distance $previous_centre [dict get $centres $inst]]}]
    set previous_centre [dict get $centres $inst]
    puts $report "$chain $position [$inst getName] [expr {$position % 2 ? "yes" : "no"}]"
  }

  # the port was tied low in the RTL; the tie cell and its buffers are removed
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length [expr {$length + [distance $previous_centre [pin_centre $port]]}]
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
  set output_inverted [expr {[llength $members] % 2 ? "inverted" : "not inverted"}]
  utl::info FLW 2 "scan chain $chain: [llength $members] flops, scan_out $output_inverted,\
    [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um between pins"
}
close $report

# no scan input left floating
set floating 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr floating
  }
}
if {$floating} {
  error "$floating scan inputs are left unconnected"
}

write_db $::env(SLICE_BUILD)/5_2_chains.odb
