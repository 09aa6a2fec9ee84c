# kit views for one corner, standard cells first so that times stay in ps
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "slow"}]
set corner_libs [dict get {slow SLICE_LIBS_SLOW fast SLICE_LIBS_FAST typical SLICE_LIBS_TYPICAL} $corner]
suppress_message STA 1212
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
