set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(TOP_THREADS)

# one corner, or several in one session, standard cells first so that times stay in ps
# the kit's Liberty has timing groups on output pins that the reader skips
suppress_message STA 1212
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIBS) {
    read_liberty $lib
  }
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

# every endpoint constrained, except the ports driven from a slice's scan_out, directly or
# through buffers that placement has added; the slice views have no arcs to scan_out until the
# slice's own chains are stitched
proc slice_scan_driven {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "ddf_slice"} {
      return [string match {scan_out*} [[$driver getMTerm] getName]]
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc check_endpoints {} {
  set expected {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [slice_scan_driven [$bterm getNet]]} {
      lappend expected [$bterm getName]
    }
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set lines [split [utl::redirectStringEnd] \n]
  set unexpected {}
  set seen 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    if {$name in $expected} {
      incr seen
    } else {
      lappend unexpected $name
    }
  }
  utl::info FLW 3 "unconstrained endpoints: $seen slice scan outputs, [llength $unexpected] others"
  if {[llength $unexpected]} {
    puts [join [lrange $unexpected 0 49] \n]
    error "[llength $unexpected] unconstrained endpoints"
  }
  if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    error "unclocked registers, clock conflicts or loops"
  }
}

# The detailed placer keeps cells that belong to no region's group out of every region, and
# repair buffers join no group: a buffer that repair put inside the engine ports' region could
# not leave it (DPL-0036 on three of them). Before each legalization, a cell of no group whose
# centre lies in a region joins that region's group.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x1 y1 x2 y2 group
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  if {$joined} {
    utl::info FLW 26 "$joined cells of no group joined the region they lie in"
  }
}
