# A pattern that matches nothing stops the flow. OpenSTA only warns, so its
# warning procedure is wrapped while the constraints are read.
set mode [expr {[info exists ::env(SLICE_MODE)] ? $::env(SLICE_MODE) : "func"}]
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_unchecked $id $message
  if {[string match "*not found*" $message]} {
    error "constraint matches nothing (STA-$id)"
  }
}
read_sdc $::env(SLICE_SDC_[string toupper $mode])
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn

# every endpoint constrained
# The scan inputs stay unconnected until the chains are stitched. They are the
# only endpoints that may be left unconstrained, and only while they float.
set floating_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr floating_scan_inputs
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoints [lmap line [split [utl::redirectStringEnd] \n] {string trim $line}]
set scan_endpoints [llength [lsearch -all -glob $endpoints */SI]]
set other_endpoints [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $endpoints Warning:*] */SI]
set other_endpoints [lsearch -all -inline -not -exact $other_endpoints {}]
puts "unconstrained endpoints: $scan_endpoints unstitched scan inputs, [llength $other_endpoints] others"
if {[llength $other_endpoints] || $scan_endpoints > $floating_scan_inputs} {
  puts [join [lrange $other_endpoints 0 49] \n]
  error "unconstrained endpoints in mode $mode"
}
