# scan chains by location: chains 8 to 10 take the core_clk flops, chain 11 the fabric_clk flops
set block [ord::get_db_block]
set strip [ord::microns_to_dbu 10.0]

# the clock port behind a flop, through clock gates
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

# flops by clock, ordered along the spine in strips of 10 um, up and down in turn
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
set chains [dict create 11 [lreverse [order [dict get $flops fabric_clk]]]]
foreach chain {8 9 10} {
  dict set chains $chain [lreverse [lrange $core 0 [expr {$chain_length - 1}]]]
  set core [lrange $core $chain_length end]
}

dict for {chain members} $chains {
  # a chain must not end on the first stage of a synchronizer
  if {[string match {*stage1*} [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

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
  utl::info FLW 2 "scan chain $chain: [llength $members] flops"
}
