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
  write_sdc -no_timestamp $views/ddf_slice.sdc
}
