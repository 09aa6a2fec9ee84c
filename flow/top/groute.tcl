set input 4_place.odb
source [file dirname [info script]]/load.tcl
read_checked_sdc $::env(TOP_SDC)

# signal layers up to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt

# wires across vertical cuts through the spine, every 40 um, counted per layer from the route guides
set block [ord::get_db_block]
set spine_low [[$block getDieArea] yMax]
set spine_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_low [expr {min($spine_low, [$box yMin])}]
  set spine_high [expr {max($spine_high, [$box yMax])}]
}
set die_width [[$block getDieArea] xMax]
set cuts {}
for {set x [ord::microns_to_dbu 40]} {$x < $die_width} {incr x [ord::microns_to_dbu 40]} {
  lappend cuts $x
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach cut $cuts {
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $cut && $cut < [$box xMax] && [$box yMax] > $spine_low && [$box yMin] < $spine_high} {
        dict set layers [[$guide getLayer] getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr crossing "$cut $layer"
    }
    if {[dict size $layers]} {
      dict incr crossing "$cut all"
    }
  }
}
set file [open $reports/groute_spine_cuts.rpt w]
puts $file [format "%-8s %6s %6s %6s %6s %6s %6s %7s" x_um M2 M3 M4 M5 M6 M7 nets]
foreach cut $cuts {
  set row [format "%-8.1f" [ord::dbu_to_microns $cut]]
  foreach layer {M2 M3 M4 M5 M6 M7 all} {
    set count [expr {[dict exists $crossing "$cut $layer"] ? [dict get $crossing "$cut $layer"] : 0}]
    append row [format " %6d" $count]
  }
  puts $file $row
}
close $file

# timing with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_timing.rpt
report_tns >> $reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $reports/groute_timing.rpt
report_worst_slack -max
report_tns

write_db $build/5_groute.odb

# pictures: the placed layout and the routing congestion, drawn by the GUI in its own event loop
# because the congestion heat map is filled only there
proc save_pictures {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -width 2400 $::reports/groute_layout.png
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 2400 $::reports/groute_congestion.png
  gui::dump_heatmap Routing $::reports/groute_congestion.csv
}

file delete -force $reports/groute_layout.png $reports/groute_congestion.png $reports/groute_congestion.csv
gui::show save_pictures false

# a congestion picture without data fails the stage
set cells 0
set used 0
if {[file exists $reports/groute_congestion.csv]} {
  set file [open $reports/groute_congestion.csv]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    incr cells
    if {[lindex [split $line ,] end] > 0} {
      incr used
    }
  }
  close $file
}
if {$used == 0 || ![file exists $reports/groute_congestion.png]} {
  error "the routing congestion heat map has no data"
}
utl::info FLW 4 "congestion heat map: $used of $cells grid cells in use"
