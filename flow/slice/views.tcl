source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/5_place.odb
set ::slice_views_without_clock_driver 1
source flow/slice/read_sdc.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# One corner a session, because with several loaded every view would carry the
# slow clock-to-output. The constraints set no driving cell on the clock port,
# which the model would otherwise add to every arc.
set views $::env(SLICE_BUILD)/views
write_timing_model -library_name ddf_slice_$corner -cell_name ddf_slice $views/ddf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ddf_slice.lef
}
