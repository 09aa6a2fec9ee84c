set input 4_1_gpl.odb
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# the clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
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

# odb handles name their type
proc is_port {object} {
  return [string match *dbBTerm $object]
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

# the driver of a net, looking back through buffers; an inverter or any other cell is returned as found
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc describe {term} {
  if {$term eq "NULL"} {
    return "nothing"
  }
  if {[is_port $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# top flops by clock, ordered along the spine in strips of 10 um, up and down in turn
set strip [ord::microns_to_dbu 10.0]
set roots {}
set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend flops $root [list $column $key $inst]
}

proc order {entries} {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# chain 8 covers the west third, 10 the east third, and every chain runs westward to end
# nearest its scan_out pin
set core [order [dict get $flops core_clk]]
set chain_length [expr {([llength $core] + 2) / 3}]
set chains [dict create]
foreach chain {8 9 10} {
  dict set chains $chain [lreverse [lrange $core 0 [expr {$chain_length - 1}]]]
  set core [lrange $core $chain_length end]
}
dict set chains 11 [lreverse [order [dict get $flops fabric_clk]]]

dict for {chain members} $chains {
  # a chain must not end on the first stage of a synchronizer, so the last other flop moves to the end
  set last [llength $members]
  while {$last > 0 && [string match {*stage1*} [[lindex $members $last-1] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last-1 $last-1] [list [lindex $members $last-1]]]
  dict set chains $chain $members

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the port was tied low in the RTL; the tie-off and its buffer are removed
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

# chains 0 to 7 run through slice k, its own chains 0 to 3 in series as the RTL links them;
# only buffers may stand between the pins
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddf_slice"} {
    dict set slices [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "slices found: [dict keys $slices]"
}
set slice_chains {}
set file [open $::env(TOP_SLICE_SCAN)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  # split, not list parsing, keeps the escaped instance names as written
  lassign [split [string trim $line] " "] chain position name
  dict lappend slice_chains $chain $name
}
close $file
if {[lsort -integer [dict keys $slice_chains]] ne {0 1 2 3}} {
  error "$::env(TOP_SLICE_SCAN) lists chains [dict keys $slice_chains]"
}

set problems {}
dict for {chain slice} $slices {
  set links [list [list [$slice findITerm "scan_in\[0\]"] [$block findBTerm "scan_in\[$chain\]"]]]
  for {set part 1} {$part < 4} {incr part} {
    lappend links [list [$slice findITerm "scan_in\[$part\]"] [$slice findITerm "scan_out\[[expr {$part - 1}]\]"]]
  }
  lappend links [list [$block findBTerm "scan_out\[$chain\]"] [$slice findITerm "scan_out\[3\]"]]
  foreach link $links {
    lassign $link sink expected
    set found [source_through_buffers [$sink getNet]]
    if {$found ne $expected} {
      lappend problems "[describe $sink] is driven by [describe $found], expected [describe $expected]"
    }
  }
}
if {[llength $problems]} {
  error "slice scan links: [join $problems {; }]"
}

# every scan input of the top connected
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

# report in the slice's format; SDFH has only QN, so every flop inverts the shifted data once
set report [open $reports/scan_chains.txt w]
puts $report "# chain position instance inverted"
puts $report "# inverted: the flop's QN after a shift holds the scan_in bit complemented (odd position)"
for {set chain 0} {$chain < 12} {incr chain} {
  set names {}
  if {$chain < 8} {
    set prefix [[dict get $slices $chain] getName]
    foreach part {0 1 2 3} {
      foreach name [dict get $slice_chains $part] {
        lappend names $prefix/$name
      }
    }
    set domain core_clk
  } else {
    set names [lmap inst [dict get $chains $chain] {$inst getName}]
    set domain [expr {$chain == 11 ? "fabric_clk" : "core_clk"}]
  }
  set position 0
  foreach name $names {
    incr position
    puts $report "$chain $position $name [expr {$position % 2 ? "yes" : "no"}]"
  }
  utl::info FLW 2 "scan chain $chain ($domain): $position flops, scan_out\
    [expr {$position % 2 ? "inverted" : "not inverted"}]"
}
close $report

read_checked_sdc $::env(TOP_SDC)
check_endpoints

write_db $build/4_2_scan.odb
