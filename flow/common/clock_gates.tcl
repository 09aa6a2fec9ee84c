namespace eval clock_gates {
  variable copies 0

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # clock pins cut in halves across the wider side until every part has at most maximum pins
  # and spans at most span (width plus height)
  proc parts {pins maximum span} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $maximum && $width + $height <= $span)} {
      return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [parts [lrange $sorted 0 [expr {$half - 1}]] $maximum $span] \
      [parts [lrange $sorted $half end] $maximum $span]]
  }

  proc move_to_centre {inst pins} {
    set x 0
    set y 0
    foreach pin $pins {
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    set master [$inst getMaster]
    set count [llength $pins]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # A gate's registers are split into parts of at most maximum registers and span um by location, and
  # every part but the first gets a copy of the gate with the same enable and test inputs.
  # Each gate is placed at the centre of its part. Returns the copies' clock pins.
  proc split {inst maximum span master_name net_type} {
    variable copies
    set block [$inst getBlock]
    set master [[ord::get_db] findMaster $master_name]
    $inst swapMaster $master
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm {*}[centre [$iterm getInst]]]
      }
    }
    set parts [parts $pins $maximum [ord::microns_to_dbu $span]]
    move_to_centre $inst [lindex $parts 0]
    set added {}
    foreach part [lrange $parts 1 end] {
      set copy [odb::dbInst_create $block $master clock_gate_split_$copies]
      foreach pin {ENA SE CLK} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clock_gate_split_${copies}_out]
      $net setSigType $net_type
      [$copy findITerm GCLK] connect $net
      foreach pin $part {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      move_to_centre $copy $part
      lappend added [$copy findITerm CLK]
      incr copies
    }
    return $added
  }
}
