set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count 4

# the kit's Liberty has timing groups on output pins that the reader skips
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $build/$input

# parasitics estimates; the platform leaves M8 and M9 without resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# the platform's signal estimate averages the low layers; the spine's long wires run on M4 and M5
# and above, so placement estimates use those two layers
set_wire_rc -signal -layers {M4 M5}

# constraints, where a warning (an object that matches nothing) stops the stage
proc read_checked_sdc {file} {
  set ::sdc_warnings 0
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_logged $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {$failed} {
    error "reading $file failed: $result"
  }
  if {$::sdc_warnings} {
    error "$file: $::sdc_warnings constraints match nothing"
  }
}
