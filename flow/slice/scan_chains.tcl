source flow/common/scan_chains.tcl
read_db $::env(SLICE_BUILD)/5_place.odb
set block [ord::get_db_block]
set chain_count 4

# scan flops, all on core_clk
set scan_flops [scan_chains::scan_flops $block]
scan_chains::by_clock_root $scan_flops core_clk
set flops {}
set centres {}
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan input of [$inst getName] is already connected"
  }
  set centre [scan_chains::centre [$inst getBBox]]
  dict set centres $inst $centre
  lappend flops [list {*}$centre $inst]
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops found"
}

# one band of equal flop count a chain, west to east, in serpentine columns
set column_width [ord::microns_to_dbu 5.0]
set port_x [[[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox] xMin]
set flops [lsort -integer -index 0 $flops]
set band_size [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set members [lmap entry [scan_chains::loop_order $band $port_x $column_width] {lindex $entry 2}]
  dict set chains $chain [scan_chains::synchronizer_safe $chain $members]
}

# stitching
dict for {chain members} $chains {
  scan_chains::stitch $block $chain $members
  set points [list [scan_chains::pin_centre [$block findBTerm "scan_in\[$chain\]"]]]
  foreach inst $members {
    lappend points [dict get $centres $inst]
  }
  lappend points [scan_chains::pin_centre [$block findBTerm "scan_out\[$chain\]"]]
  scan_chains::log_chain $chain [llength $members] $points
}
scan_chains::write_report $::env(SLICE_BUILD)/reports/scan_chains.txt \
  [dict map {chain members} $chains {lmap inst $members {$inst getName}}]
scan_chains::check_connected $block

write_db $::env(SLICE_BUILD)/5_2_chains.odb
