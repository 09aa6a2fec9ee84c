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
# The routed views read the final stage's extraction. Extracted in this session, the
# parasitics were not annotated, and the views' clock-tree path came out 65 ps short of the
# routed tree's.
if {$routed} {
  read_spef $::env(SLICE_BUILD)/6_final.spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [utl::redirectStringEnd] \n] {
    set pin [lindex $line 0]
    if {[string match */* $pin] && ![string match clkload*/Y $pin]} {
      lappend unannotated $pin
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 4]"
  }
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

# the view's clock-tree path against the sinks' own arrivals (registers and the memories'
# clock pins), since the top balances its tree with it; the model takes the paths without the
# on-chip variation derates
foreach {side factor} {-early 1.0 -late 1.0} {
  set_timing_derate $side $factor -cell_delay
  set_timing_derate $side $factor -net_delay
}
set arrivals {min {} max {}}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    dict lappend arrivals min [get_property $pin arrival_min_rise]
    dict lappend arrivals max [get_property $pin arrival_max_rise]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    dict lappend arrivals min [get_property $pin arrival_min_rise]
    dict lappend arrivals max [get_property $pin arrival_max_rise]
  }
}
set file [open $views/ddf_slice_$corner.lib]
set text [read $file]
close $file
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> path]} {
    error "ddf_slice_$corner.lib has no ${side}_clock_tree_path"
  }
  set arrival [tcl::mathfunc::$side {*}[dict get $arrivals $side]]
  utl::info FLW 5 "$corner ${side}_clock_tree_path [format %.1f $path] ps, sinks' arrival [format %.1f $arrival] ps"
  if {abs($path - $arrival) > 5.0} {
    error "the view's ${side}_clock_tree_path differs from the sinks' arrival by more than 5 ps"
  }
}
