# Hold and slew left on a routed, extracted database, mended by a few larger or added cells,
# whose nets alone are then routed again, and flavour swaps on routed wires. Used by the
# slice's and the top's patch stages.
source [file dirname [info script]]/slew.tcl
namespace eval patch {
  # limits of the patch stages: load-pin slew under 305 ps (the limit is 320), hold slack of
  # 4 ps at both corners, and a hold cell only where the endpoint keeps 60 ps of setup
  variable slew_limit 305
  variable hold_margin 4
  variable setup_room 60
  # the next larger cells of a master's own function and flavour, smallest first
  proc larger_masters {master_name dont_use} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
      return {}
    }
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {wide([$master getWidth]) * [$master getHeight]}]
    set found {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
      set name [get_name $cell]
      if {$name eq $master_name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} {
        continue
      }
      set skip 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      set other [[ord::get_db] findMaster $name]
      if {$skip || $other eq "NULL"} {
        continue
      }
      set other_area [expr {wide([$other getWidth]) * [$other getHeight]}]
      if {$other_area > $area} {
        lappend found [list $other_area $name]
      }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
  }

  # the driver of each load pin over the limit sized up, within its function and flavour,
  # until the pin is under the limit; flops, the clock tree and held cells keep their size.
  # Where no larger driver mends it, the wire is what makes the slew, and the net is split
  # (split_wire). Returns the number of resized drivers and added buffers.
  proc slews {limit dont_use} {
    set resized 0
    set split_nets {}
    dict for {name value} [slew::over $limit] {
      # a pin whose net an earlier split has changed is judged again
      set net [get_nets -of_objects [get_pins $name]]
      set value [get_property [get_pins $name] slew_max]
      if {[get_full_name $net] in $split_nets || $value <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [get_property $driver is_port]} {
        puts [format "patch: %s %.1f ps, driven by a port or no single cell" $name $value]
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set before [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [$inst isBlock] || [$inst isDoNotTouch] ||
          [string match clk* [$inst getName]]} {
        puts [format "patch: %s %.1f ps, its driver %s (%s) is a flop, a block, held or in the clock tree" \
          $name $value [get_full_name $cell] $before]
        continue
      }
      set mended 0
      foreach larger [larger_masters $before $dont_use] {
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        set after [get_property [get_pins $name] slew_max]
        if {$after <= $limit} {
          puts [format "patch: %s %.1f ps -> %.1f ps, driver %s %s -> %s" $name $value $after [get_full_name $cell] \
            $before $larger]
          set mended 1
          incr resized
          break
        }
      }
      if {!$mended} {
        replace_cell $cell [lindex [get_lib_cells */$before] 0]
        puts [format "patch: %s %.1f ps, no larger %s mends it" $name $value $before]
        lappend split_nets [get_full_name $net]
        split_wire $net $driver $limit $before
        incr resized
      }
    }
    return $resized
  }

  # A buffer halfway between the driver and the loads over the limit, driving those loads, so
  # that each half of the wire carries a quarter of its resistance times capacitance. On
  # slice-route-9 a BUFx3 drove four gates over a routed wire of 38 fF, and the two furthest,
  # 66 um away, read 412.9 ps whatever the driver's size. The buffer has the driver's flavour.
  proc split_wire {net driver limit driver_master} {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $limit} {
        lappend loads $pin
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    lassign [pin_xy $driver] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
    set flavour L
    regexp {_ASAP7_75t_(R|L|SL)$} $driver_master -> flavour
    set master BUFx4_ASAP7_75t_$flavour
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
      -load_pins $loads -location [list $x $y] -buffer_name slew_patch -net_name slew_patch_net]]
    puts [format "patch: %s split, %s %s at %.1f %.1f um drives %d loads: %s" [get_full_name $net] [$inst getName] \
      $master $x $y [llength $loads] [lmap pin $loads {get_full_name $pin}]]
  }

  proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # A delay cell in front of each endpoint under the hold margin at any of the corners, the
  # smallest of delay_cells that brings it to the margin, where the endpoint keeps setup_room
  # of setup slack. An endpoint that is a port is left. Returns the number of cells added.
  proc holds {block corners margin setup_room delay_cells {prefix hold_patch}} {
    set endpoints {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 \
          -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
          puts "patch: hold at port [get_full_name $pin] left"
          continue
        }
        dict set endpoints [get_full_name $pin] [get_property $path slack]
      }
    }
    set inserted 0
    dict for {name slack} $endpoints {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup ne "" && $setup < $setup_room} {
        puts [format "patch: hold %.1f ps at %s left, its setup slack is %.1f ps" $slack $name $setup]
        continue
      }
      set mended 0
      foreach delay_cell $delay_cells {
        # insert_buffer appends a number of its own to the names it is given
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] \
          -load_pins [list [get_pins $name]] -buffer_name $prefix -net_name ${prefix}_net]]
        set buffer [$inst getName]
        set after [get_property [get_pins $name] slack_min]
        if {$after >= $margin} {
          puts [format "patch: hold %s %.1f ps -> %.1f ps, %s %s" $name $slack $after $buffer $delay_cell]
          set mended 1
          incr inserted
          break
        }
        # taken out again, for a larger delay cell in its place
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
      if {!$mended} {
        puts [format "patch: hold %.1f ps at %s, no delay cell mends it" $slack $name]
      }
    }
    return $inserted
  }

  # Setup at SS on the routed, extracted wires: top-route-11's repair stage repaired setup to a
  # 5 ps margin on estimated wires and read -11.9 ps at SS (total -60.3 ps) once its nets were
  # routed again. The cells of each path under 3 ps are sized up one at a time, within their
  # function and flavour, and a size is kept only where it raises the worst slack at SS, or the
  # total negative slack without lowering the worst; flops, the clock tree, held cells, clock gates
  # and delay cells keep their size. Judged in the functional mode, since the shift mode's period
  # leaves microseconds. A bound on tries keeps the stage's time (a try took 0.3 s on the placed
  # slice).
  proc setup_resize {dont_use target max_tries} {
    set tries 0
    set kept 0
    set tried {}
    set wns [worst_slack -corner slow -max]
    set tns [total_negative_slack -corner slow -max]
    puts [format "patch: setup before sizing %.1f ps, total %.1f ps at SS" $wns $tns]
    for {set pass 0} {$pass < 4 && $wns < $target && $tries < $max_tries} {incr pass} {
      set cells {}
      foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
          -slack_max $target] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {[dict exists $cells $name] || $name in $tried} {
            continue
          }
          set inst [sta::sta_to_db_inst $cell]
          set master [$inst getMaster]
          if {[$master isSequential] || [$inst isBlock] || [$inst isDoNotTouch] || [string match clk* [$inst getName]] ||
              [string match HB* [$master getName]] || [string match ICG* [$master getName]]} {
            continue
          }
          dict set cells $name 1
        }
      }
      set progress 0
      foreach name [dict keys $cells] {
        if {$tries >= $max_tries || $wns >= $target} {
          break
        }
        lappend tried $name
        set cell [get_cells $name]
        set before [[[sta::sta_to_db_inst $cell] getMaster] getName]
        set best {}
        foreach larger [lrange [patch::larger_masters $before $dont_use] 0 2] {
          incr tries
          replace_cell $cell [lindex [get_lib_cells */$larger] 0]
          set new_wns [worst_slack -corner slow -max]
          set new_tns [total_negative_slack -corner slow -max]
          if {$new_wns > $wns + 0.1 || ($new_wns >= $wns && $new_tns > $tns + 0.1)} {
            set best [list $larger $new_wns $new_tns]
            set wns $new_wns
            set tns $new_tns
          }
        }
        if {[llength $best]} {
          lassign $best larger
          replace_cell $cell [lindex [get_lib_cells */$larger] 0]
          puts [format "patch: setup %s %s -> %s, worst %.1f ps, total %.1f ps at SS" $name $before $larger $wns $tns]
          incr kept
          set progress 1
        } else {
          replace_cell $cell [lindex [get_lib_cells */$before] 0]
        }
      }
      if {!$progress} {
        break
      }
    }
    puts [format "patch: %d cells sized up for setup in %d tries, setup %.1f ps, total %.1f ps at SS" $kept $tries \
      $wns $tns]
    return $kept
  }

  # Slews with the test inputs free, since they are judged in both modes, then hold with the
  # delay cells freed. Returns the number of resized drivers and of added delay cells.
  proc mend {block dont_use delay_cells} {
    variable slew_limit
    variable hold_margin
    variable setup_room
    set test_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $test_inputs
    set resized [slews $slew_limit $dont_use]
    set_case_analysis 0 $test_inputs
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    set inserted [holds $block {fast slow} $hold_margin $setup_room $delay_cells]
    set_dont_use $dont_use
    puts "patch: $resized drivers resized, $inserted hold cells inserted"
    return [list $resized $inserted]
  }
}

# threshold voltage swaps on routed wires
# A cell's flavours share one layout apart from the implant, so a swap needs no new route.
# Flops, clock gates and the tree keep their flavour.
namespace eval flavour {
  variable flavours {R L SL}

  # the cell one flavour faster (step 1) or slower (step -1); 1 if it was swapped
  proc swap_flavour {cell step} {
    variable flavours
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match clk* [$inst getName]] ||
        [string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
      return 0
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
      return 0
    }
    set lib_cell [get_lib_cells -quiet */$base[lindex $flavours $index]]
    if {![llength $lib_cell]} {
      return 0
    }
    replace_cell $cell [lindex $lib_cell 0]
    return 1
  }

  # Setup at the slow corner (delay max, step 1: cells with room for hold made faster) or hold
  # at both corners (delay min, step -1: cells with room for setup made slower), on the paths
  # under slack_limit ps. repair_timing offers no flavour-only move: its swap also trades a delay
  # cell for a buffer of another layout. The cells are gathered before any swap, because a swap
  # invalidates the paths.
  proc swap_on_paths {delay slack_limit room step} {
    set cells {}
    set corners [expr {$delay eq "max" ? "slow" : "slow fast"}]
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -slack_max $slack_limit] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            dict set cells [get_cells -of_objects $pin] $pin
          }
        }
      }
    }
    set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
    set swapped 0
    dict for {cell pin} $cells {
      if {[get_property $pin $other] > $room} {
        incr swapped [swap_flavour $cell $step]
      }
    }
    puts "flavour: [dict size $cells] cells on $delay paths under $slack_limit ps, $swapped swapped"
    return $swapped
  }

  # The masters that changed since cells_before (a dict of eco::cell_states) applied to the
  # database in_db in a session of its own, which writes out_db: a session whose block lacks the
  # wires of nets routed apart cannot write the routed database itself.
  proc apply_apart {block cells_before in_db out_db log} {
    set swaps {}
    dict for {name state} [eco::cell_states $block] {
      set master [lindex $state 0]
      if {$master ne [lindex [dict get $cells_before $name] 0]} {
        lappend swaps "$name $master"
      }
    }
    set list_file [file rootname $out_db]_swaps.txt
    set file [open $list_file w]
    puts -nonewline $file [join $swaps \n]
    close $file
    puts "flavour: [llength $swaps] cells changed flavour on the routed wires"
    eco::run_apart $log "
      read_db $in_db
      set block \[ord::get_db_block\]
      set file \[open $list_file\]
      set count 0
      foreach line \[split \[read \$file\] \\n\] {
        if {!\[regexp {^(\\S+) (\\S+)\$} \$line -> name master\]} {
          continue
        }
        set inst \[\$block findInst \$name\]
        set new \[\[ord::get_db\] findMaster \$master\]
        if {\$inst eq {NULL} || \$new eq {NULL}} {
          error \"swap \$line: no such cell or master\"
        }
        \$inst swapMaster \$new
        incr count
      }
      close \$file
      if {\$count != [llength $swaps]} {
        error \"\$count of [llength $swaps] swaps applied\"
      }
      write_db $out_db
    "
    file delete $list_file
    return [llength $swaps]
  }
}
