set input 6_final.odb
source [file dirname [info script]]/load.tcl

# the slices, the spine's cells and the clock wires, without the power grid and the signal wires
proc save_picture {} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  save_image -area $area -width 2400 $::env(TOP_BUILD)/reports/final_overview.png
}

file delete -force $build/reports/final_overview.png
gui::show save_picture false
if {![file exists $build/reports/final_overview.png]} {
  error "no picture written"
}
