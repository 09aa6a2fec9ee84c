source flow/slice/read_libs.tcl
set database $::env(SLICE_VIEW_DB)
read_db $::env(SLICE_BUILD)/$database
set ::slice_views_without_clock_driver 1

# a routed slice is timed with its built tree and extracted wires
set routed [expr {$database ne "5_place.odb"}]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/slice/read_sdc.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SLICE_RC_RULES)
} else {
  estimate_parasitics -placement
}

# One corner a session, because with several loaded every view would carry the
# slow clock-to-output. The constraints set no driving cell on the clock port,
# which the model would otherwise add to every arc.
set views $::env(SLICE_VIEW_DIR)
write_timing_model -library_name ddf_slice_$corner -cell_name ddf_slice $views/ddf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ddf_slice.lef

  # every obstruction is widened to the outline, so that an ECO inside the slice leaves the
  # abstract that the top was built with unchanged
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %g %g ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set file [open $views/ddf_slice.lef]
  set text [read $file]
  close $file
  set split [string first "  OBS" $text]
  if {$split < 0} {
    error "ddf_slice.lef has no obstructions"
  }
  set obstructions [regsub -all {RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} [string range $text $split end] $outline]
  set file [open $views/ddf_slice.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
  write_sdc -no_timestamp $views/ddf_slice.sdc
}
