namespace eval timing_paths {
  proc names {pins} {
    return [lmap pin $pins {get_full_name $pin}]
  }

  # the pins of a path from its start, as OpenSTA lists them from the end
  proc forward {path} {
    return [lreverse [$path pins]]
  }

  # core_clk at a clock network pin, in ps: the earliest (min) or latest (max) arrival of the
  # source's rising edge, whichever way the pin switches
  proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key name corner source
        if {$name eq $clock && $source eq "rise"} {
          lappend found $time
        }
      }
    }
    if {![llength $found]} {
      return ""
    }
    return [format %.2f [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]]
  }

  # The launch clock path of a data path: the pins ahead of its start, the clock pin of the
  # launching register last. An input port's delay counts from the reference pin of its port
  # budget, so the clock path to that pin stands for the launch.
  proc launch_clock_pins {path clock side} {
    set pins [forward $path]
    set start [get_full_name [[$path start_path] pin]]
    set index [lsearch -exact [names $pins] $start]
    if {$index > 0} {
      set clock_pins [lrange $pins 0 [expr {$index - 1}]]
      return [list $clock_pins [get_full_name [lindex $clock_pins end]]]
    }
    foreach key [array names ::clock_arrival::chosen "$clock,*"] {
      set reference $::clock_arrival::chosen($key)
      set reference_path [sta::vertex_worst_arrival_path [lindex [$reference vertices] 0] $side]
      if {$reference_path ne "NULL"} {
        return [list [forward $reference_path] "[get_full_name $reference] (reference pin)"]
      }
    }
    return [list {} none]
  }

  # The last pin that the launch and capture clock paths share, with the launch's arrival there
  # on its own side and the capture's on the other.
  proc split {launch capture clock launch_side capture_side} {
    set common ""
    foreach first $launch second $capture {
      if {$first eq "" || $second eq "" || [get_full_name $first] ne [get_full_name $second]} {
        break
      }
      set common $first
    }
    if {$common eq ""} {
      return [list - - -]
    }
    return [list [get_full_name $common] [clock_arrival $common $clock $launch_side] \
      [clock_arrival $common $clock $capture_side]]
  }

  # the worst hold paths, one for each endpoint, with where their clock paths split
  proc write_hold {file count} {
    set out [open $file w]
    puts $out "# rank slack_ps startpoint endpoint clock launch_clock_pin capture_clock_pin common_pin launch_at_common_ps capture_at_common_ps"
    set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
      incr rank
      set path [$end path]
      set pins [forward $path]
      set capture [$end target_clk_path]
      set target [$end target_clk]
      set clock [expr {$target eq "NULL" ? "-" : [get_name $target]}]
      lassign [launch_clock_pins $path $clock min] launch_pins launch_pin
      if {$capture eq "NULL"} {
        set capture_pins {}
        set capture_pin none
      } else {
        set capture_pins [forward $capture]
        set capture_pin [get_full_name [$capture pin]]
      }
      lassign [split $launch_pins $capture_pins $clock min max] common launch_time capture_time
      set start [[$path start_path] pin]
      puts $out [join [list $rank [format %.2f [expr {[$end slack] * 1e12}]] [get_full_name $start] \
        [get_full_name [$end pin]] $clock $launch_pin $capture_pin $common $launch_time $capture_time] \t]
    }
    close $out
    return $rank
  }
}
