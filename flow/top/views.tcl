set input 6_final.odb
set ::top_views_without_clock_driver 1
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
read_spef $build/6_final_$corners.spef

# one corner a session, because with several loaded every view would carry the slow
# clock-to-output
set views $::env(TOP_VIEW_DIR)
write_timing_model -library_name ddf_top_$corners -cell_name ddf_top $views/ddf_top_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ddf_top.lef
}
