# slow and fast corners in one session, standard cells first so that times stay in ps
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} {
  foreach lib $::env(SLICE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
