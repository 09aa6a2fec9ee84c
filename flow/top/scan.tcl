set input 4_1_gpl.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_chains.tcl
set block [ord::get_db_block]

# odb handles name their type
proc is_port {object} {
  return [string match *dbBTerm $object]
}

# the driver of a net, looking back through buffers; an inverter or any other cell is returned as found
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [scan_chains::net_driver $net]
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
proc along_spine {flops strip} {
  set entries [lmap inst $flops {list {*}[$inst getLocation] $inst}]
  return [lmap entry [scan_chains::serpentine $entries 0 1 $strip] {lindex $entry 2}]
}

set strip [ord::microns_to_dbu 10.0]
set flops [scan_chains::by_clock_root [scan_chains::scan_flops $block] {core_clk fabric_clk}]

# chain 8 covers the west third, 10 the east third, and every chain runs westward to end
# nearest its scan_out pin
set core [along_spine [dict get $flops core_clk] $strip]
set chain_length [expr {([llength $core] + 2) / 3}]
set chains [dict create]
foreach chain {8 9 10} {
  dict set chains $chain [lreverse [lrange $core 0 [expr {$chain_length - 1}]]]
  set core [lrange $core $chain_length end]
}
dict set chains 11 [lreverse [along_spine [dict get $flops fabric_clk] $strip]]

dict for {chain members} $chains {
  set members [scan_chains::synchronizer_safe $chain $members]
  dict set chains $chain $members
  scan_chains::stitch $block $chain $members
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

scan_chains::check_connected $block

# report in the slice's format
set names {}
for {set chain 0} {$chain < 12} {incr chain} {
  if {$chain < 8} {
    set prefix [[dict get $slices $chain] getName]
    set flop_names {}
    foreach part {0 1 2 3} {
      foreach name [dict get $slice_chains $part] {
        lappend flop_names $prefix/$name
      }
    }
    set domain core_clk
  } else {
    set flop_names [lmap inst [dict get $chains $chain] {$inst getName}]
    set domain [expr {$chain == 11 ? "fabric_clk" : "core_clk"}]
  }
  dict set names $chain $flop_names
  utl::info FLW 2 "scan chain $chain ($domain): [llength $flop_names] flops, scan_out\
    [scan_chains::inversion [llength $flop_names]]"
}
scan_chains::write_report $reports/scan_chains.txt $names

read_checked_sdc $::env(TOP_SDC)
check_endpoints

write_db $build/4_2_scan.odb
