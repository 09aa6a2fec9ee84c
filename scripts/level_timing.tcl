# One level's routed database timed on its own, with its extracted parasitics and its own
# constraints, one mode and one corner a session, as the flow's final stage times it.
set out $::env(LEVEL_OUT)
set start [clock seconds]
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

# kit cells first, so that the session's time unit stays in ps, then the level's own models
suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $::env(LEVEL_CORNER)]
foreach vt $::env(LEVEL_VTS) {
  foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $kit/asap7sc7p5t_$group
  }
}
foreach library $::env(LEVEL_LIBS) {
  read_liberty $library
}

read_db $::env(LEVEL_DB)
read_spef $::env(LEVEL_SPEF)
figure read_seconds [expr {[clock seconds] - $start}]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
figure sdc_seconds [expr {[clock seconds] - $start}]

foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  figure reference_pin([string range $key 0 [expr {$comma - 1}]]) [string range $key [expr {$comma + 1}] end]
}
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [format %.2f [worst_slack -$side]]
  figure ${check}_tns_ps [format %.2f [total_negative_slack -$side]]
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

source [file join [file dirname [info script]] timing_paths.tcl]
figure hold_paths [timing_paths::write_hold $out/hold_paths.txt 20]

figure session_seconds [expr {[clock seconds] - $start}]
figure session complete
close $figures
