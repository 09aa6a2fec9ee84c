set input 4_place.odb
source [file dirname [info script]]/load.tcl
read_checked_sdc $::env(TOP_SDC)

# signal layers up to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt

# wires across vertical cuts through the spine, counted per layer from the route guides
set block [ord::get_db_block]
set spine_low [ord::microns_to_dbu 85.0]
set spine_high [ord::microns_to_dbu 155.0]
set cuts {}
for {set x 40} {$x < 960} {incr x 40} {
  lappend cuts [ord::microns_to_dbu $x]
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

# pictures: the placed layout and the routing congestion
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 2400 $reports/groute_layout.png
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 2400 $reports/groute_congestion.png
