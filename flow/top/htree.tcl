namespace eval htree {
  variable trunk_master BUFx16f_ASAP7_75t_L
  variable root_master BUFx12f_ASAP7_75t_L
  variable delay_master BUFx2_ASAP7_75t_R
  variable trunk_nets {}
  variable register_roots {}
  variable gate_roots {}
  variable large_roots {}
  variable gate_master ICGx2_ASAP7_75t_L
  variable large_gate_master ICGx4_ASAP7_75t_L
  variable large_gate_minimum 150

  proc block {} {
    return [ord::get_db_block]
  }

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # a net must not share an instance's name, since a SPEF reader takes NAME:N for a pin of that
  # instance and drops the net's parasitics
  proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
  }

  # a buffer centred on x in the given row, held in place for the rest of the flow
  proc place_buffer {name master_name x row} {
    set master [[ord::get_db] findMaster $master_name]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {$origin + round(($x - [$master getWidth] / 2.0 - $origin) / $site_width) * $site_width}]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    return $inst
  }

  # the row at the middle of the spine
  proc centre_row {} {
    set low {}
    set high {}
    foreach row [[block] getRows] {
      set box [$row getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
    set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $middle && $middle < [$box yMax]} {
        return $row
      }
    }
    error "no row at y [ord::dbu_to_microns $middle] um"
  }

  # root buffer above the core_clk port, quarter buffers halfway to the outer columns, and a
  # buffer over each column's pair of slice clock pins that drives both taps and the roots of
  # the column's register and clock gate trees
  proc build {} {
    variable trunk_master
    variable root_master
    variable trunk_nets
    variable register_roots
    variable gate_roots
    variable large_roots
    variable large_gate_master
    variable large_gate_minimum

    set port [[block] findBTerm core_clk]
    set clock_net [$port getNet]
    lassign [centre [[lindex [$port getBPins] 0] getBBox]] middle

    # taps are the slice clock pins, grouped into columns by their x
    set taps {}
    set sinks {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend taps $iterm
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list register $iterm]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list gate $iterm]
      } else {
        error "core_clk reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
      }
    }
    set columns {}
    foreach tap $taps {
      dict lappend columns [lindex [centre [$tap getBBox]] 0] $tap
    }
    set column_x [lsort -integer [dict keys $columns]]
    if {[llength $taps] != 8 || [llength $column_x] != 4} {
      error "expected 8 slice taps in 4 columns, found [llength $taps] in [llength $column_x]"
    }
    foreach index {0 1} {
      set offset [expr {[lindex $column_x $index] + [lindex $column_x end-$index] - 2 * $middle}]
      if {abs($offset) > [ord::microns_to_dbu 0.1]} {
        error "columns [expr {$index + 1}] from each end lie [ord::dbu_to_microns $offset] um off the core_clk port's symmetry"
      }
    }
    # each clock gate split by column and into runs, with a copy of the gate for each part
    foreach iterm [split_gates $column_x] {
      lappend sinks [list gate $iterm]
    }

    set quarter_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
      [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]

    # buffers in the centre row
    set row [centre_row]
    set root [place_buffer htree_root $trunk_master $middle $row]
    set quarters [lmap x $quarter_x side {west east} {place_buffer htree_$side $trunk_master $x $row}]
    set gap [ord::microns_to_dbu 1.0]
    set column_buffers {}
    foreach x $column_x index {0 1 2 3} {
      lappend column_buffers [place_buffer htree_column_$index $trunk_master $x $row]
    }

    # root: the port net now drives the root buffer alone
    foreach iterm [$clock_net getITerms] {
      $iterm disconnect
    }
    [$root findITerm A] connect $clock_net
    set trunk [new_net htree_trunk]
    [$root findITerm Y] connect $trunk
    foreach quarter $quarters {
      [$quarter findITerm A] connect $trunk
    }
    set trunk_nets [list $clock_net $trunk]

    # quarter points to column nodes
    foreach quarter $quarters pair {{0 1} {2 3}} side {west east} {
      set net [new_net htree_${side}_branch]
      [$quarter findITerm Y] connect $net
      foreach index $pair {
        [[lindex $column_buffers $index] findITerm A] connect $net
      }
      lappend trunk_nets $net
    }

    # column nodes: both slice taps, then the roots of the register and clock gate trees
    # beside the column buffer
    set register_roots {}
    set gate_roots {}
    foreach buffer $column_buffers x $column_x index {0 1 2 3} {
      set net [new_net htree_tap_$index]
      [$buffer findITerm Y] connect $net
      foreach tap [dict get $columns $x] {
        $tap connect $net
      }
      lappend trunk_nets $net

      set width [[$buffer getMaster] getWidth]
      set register_root [place_buffer clock_registers_$index $root_master [expr {$x + $width + $gap}] $row]
      set gate_root [place_buffer clock_gates_$index $root_master [expr {$x - $width - $gap}] $row]
      foreach root_buffer [list $register_root $gate_root] kind {registers gates} {
        [$root_buffer findITerm A] connect $net
        [$root_buffer findITerm Y] connect [new_net clock_${kind}_${index}_out]
      }
      lappend register_roots $register_root
      lappend gate_roots $gate_root
    }

    # each register and clock gate goes to the nearest column
    foreach sink $sinks {
      lassign $sink kind iterm
      lassign [centre [[$iterm getInst] getBBox]] x
      set nearest 0
      foreach column $column_x index {0 1 2 3} {
        if {abs($x - $column) < abs($x - [lindex $column_x $nearest])} {
          set nearest $index
        }
      }
      set roots [expr {$kind eq "register" ? $register_roots : $gate_roots}]
      $iterm connect [[[lindex $roots $nearest] findITerm Y] getNet]
    }

    # Gates of large_gate_minimum registers or more are taken off the gate tree and driven
    # straight from a root of their own beside the column buffer, and upsized, because their
    # trees are deep. Built by the tree builder, a root with a few distant gates came out about
    # 150 ps later than through the gate tree.
    set large_roots {}
    set large_master [[ord::get_db] findMaster $large_gate_master]
    foreach gate_root $gate_roots buffer $column_buffers x $column_x index {0 1 2 3} {
      set large {}
      foreach iterm [[[$gate_root findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set gate [$iterm getInst]
        set registers 0
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
          incr registers [$load isInputSignal]
        }
        if {$registers >= $large_gate_minimum} {
          lappend large $iterm
        }
      }
      if {![llength $large]} {
        continue
      }
      set width [[$buffer getMaster] getWidth]
      set large_root [place_buffer clock_large_gates_$index $root_master [expr {$x - 2 * ($width + $gap)}] $row]
      [$large_root findITerm A] connect [[$buffer findITerm Y] getNet]
      set net [new_net clock_large_gates_${index}_out]
      [$large_root findITerm Y] connect $net
      foreach iterm $large {
        [$iterm getInst] swapMaster $large_master
        $iterm disconnect
        $iterm connect $net
      }
      lappend large_roots $large_root
    }

    # a gate root without gates is removed
    set kept {}
    foreach gate_root $gate_roots {
      set net [[$gate_root findITerm Y] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $gate_root
        odb::dbNet_destroy $net
      } else {
        lappend kept $gate_root
      }
    }
    set gate_roots $kept

    # trunk wires at twice the spacing on M6 and M7, at twice the width on M7 and at 0.16 um on
    # M6, a width of its table: the deck bars an even multiple of the minimum width on M6's jogs
    # (M6.W.3)
    create_ndr -name htree -width {M6 0.16 M7 0.064} -spacing {M6 0.064 M7 0.064}
    foreach net $trunk_nets {
      assign_ndr -ndr htree -net [$net getName]
    }
    utl::info FLW 10 "H-tree: root at [ord::dbu_to_microns $middle] um, quarter nodes at\
      [lmap x $quarter_x {ord::dbu_to_microns $x}] um, column nodes at [lmap x $column_x {ord::dbu_to_microns $x}] um,\
      [llength $sinks] register and gate clock pins on [llength $register_roots] register,\
      [llength $gate_roots] gate and [llength $large_roots] large gate roots"
  }

  proc nearest {x column_x} {
    set nearest 0
    foreach column $column_x index {0 1 2 3} {
      if {abs($x - $column) < abs($x - [lindex $column_x $nearest])} {
        set nearest $index
      }
    }
    return $nearest
  }

  # Every gate is made gate_master, the low-threshold cell of twice the drive, which took
  # about 13 ps off the latest gates. A gate's registers are split by column, and each
  # column's share into runs along x of at most split_maximum registers. Every part but the
  # largest is moved to a copy of the gate (same enable and test inputs) at its centre, and
  # the gate moves to the centre of the rest. A tree that spans the spine from one gate came
  # out 250 to 300 ps deep and 70 ps wide below the gate, and one of 300 to 570 registers in
  # one column 60 to 80 ps wide, against under 10 ps for a gate of about 100. Runs of 192
  # gave a lower insertion than runs of 128. Small parts get a copy too, since the tree
  # builder otherwise clones the gate for them itself and leaves the clone's clock pin on a
  # long wire.
  variable split_maximum 192
  proc split_gates {column_x} {
    variable split_maximum
    variable gate_master
    set master [[ord::get_db] findMaster $gate_master]
    set added {}
    set count 0
    foreach inst [[block] getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      $inst swapMaster $master
      set columns {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [centre [[$iterm getInst] getBBox]] x
          dict lappend columns [nearest $x $column_x] [list $x $iterm]
        }
      }
      set parts {}
      dict for {column pins} $columns {
        set pins [lsort -integer -index 0 $pins]
        set runs [expr {int(ceil([llength $pins] / double($split_maximum)))}]
        set size [expr {int(ceil([llength $pins] / double($runs)))}]
        for {set first 0} {$first < [llength $pins]} {incr first $size} {
          lappend parts [lmap pin [lrange $pins $first [expr {$first + $size - 1}]] {lindex $pin 1}]
        }
      }
      if {[llength $parts] < 2} {
        continue
      }
      set largest 0
      for {set index 1} {$index < [llength $parts]} {incr index} {
        if {[llength [lindex $parts $index]] > [llength [lindex $parts $largest]]} {
          set largest $index
        }
      }
      for {set index 0} {$index < [llength $parts]} {incr index} {
        if {$index == $largest} {
          continue
        }
        set pins [lindex $parts $index]
        set copy [odb::dbInst_create [block] [$inst getMaster] clock_gate_split_$count]
        foreach pin {ENA SE CLK} {
          [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [new_net clock_gate_split_${count}_out]
        [$copy findITerm GCLK] connect $net
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $net
        }
        move_to_centre $copy $net
        lappend added [$copy findITerm CLK]
        incr count
      }
      move_to_centre $inst [[$inst findITerm GCLK] getNet]
    }
    utl::info FLW 16 "clock gates split: $count copies"
    return $added
  }

  proc move_to_centre {inst net} {
    set total_x 0
    set total_y 0
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [[$iterm getInst] getBBox]] x y
        incr total_x $x
        incr total_y $y
        incr pins
      }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$total_x / $pins - [$master getWidth] / 2}] [expr {$total_y / $pins - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  proc trunk_names {} {
    variable trunk_nets
    return [lmap net $trunk_nets {$net getName}]
  }

  proc trunk_cells {} {
    variable register_roots
    variable gate_roots
    variable large_roots
    set names {htree_root htree_west htree_east htree_column_0 htree_column_1 htree_column_2 htree_column_3}
    return [concat $names [lmap inst [concat $register_roots $gate_roots $large_roots] {$inst getName}]]
  }

  # nets that get a tree from the builder: the register and gate roots, the gated clocks below
  # every clock gate, and fabric_clk with its own gated clocks
  proc tree_nets {} {
    variable register_roots
    variable gate_roots
    set nets {}
    foreach root [concat $register_roots $gate_roots] {
      lappend nets [[$root findITerm Y] getNet]
    }
    lappend nets [[[block] findBTerm fabric_clk] getNet]
    foreach inst [[block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
    return [join [lsort -unique [lmap net $nets {$net getName}]] " "]
  }

  # clock arrival of a pin at one corner in ps, midway between early and late
  proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
      error "[get_full_name $pin] has no core_clk arrival at $corner"
    }
    return [expr {[dict get $times core_clk $corner] * 1e12}]
  }

  # the slice's own register insertion from its Liberty view: min and max clock tree path, rising
  proc slice_tree {library} {
    set file [open $library]
    set text [read $file]
    close $file
    set found {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "$library has no ${side}_clock_tree_path"
      }
      lappend found $value
    }
    return $found
  }

  # middle of the arrival range of the registers below a net, through buffers and clock gates
  proc group_middle {net corner} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend registers [get_pins [$inst getName]/CLK]
        } elseif {[string match ICG* $master]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {![llength $registers]} {
      return {}
    }
    set times [lmap pin $registers {arrival $pin $corner}]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }

  # the clock gates below a net, through buffers
  proc gates_below {net} {
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gates $inst
        } elseif {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $gates
  }

  # a chain of delay buffers ahead of one clock pin, each driving a net of its own; by default
  # the chain stands at the pin's cell
  variable pads 0
  proc pad {iterm count {location {}} {last_net {}}} {
    variable delay_master
    variable pads
    set master [[ord::get_db] findMaster $delay_master]
    if {![llength $location]} {
      set location [centre [[$iterm getInst] getBBox]]
    }
    lassign $location x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create [block] $master clock_delay_$pads]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      set name clock_delay_${pads}_out
      if {$index == $count - 1 && $last_net ne ""} {
        set name $last_net
        set earlier [[block] findNet $name]
        if {$earlier ne "NULL"} {
          $earlier rename clock_delay_${pads}_feed
        }
      }
      set driven [new_net $name]
      if {$name eq $last_net} {
        assign_ndr -ndr htree -net $name
      }
      set feed [$iterm getNet]
      $iterm disconnect
      $iterm connect $driven
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $driven
      incr pads
    }
  }

  # every register group below a column node is brought to the latest one: the top's ungated
  # registers, each clock gate's registers, and the slices. a group is placed by the middle of its
  # arrival range, for the slices the mean tap arrival plus the middle of the slice view's own
  # insertion. a pad buffer is taken as step ps, and counts are rounded down so that no group
  # passes the target; a second round takes the rest
  proc balance {slice_library corner step} {
    variable register_roots
    variable gate_roots
    variable large_roots

    lassign [slice_tree $slice_library] tree_min tree_max
    sta::worst_slack_cmd max
    set taps [get_pins -of_objects [get_cells -filter "ref_name == ddf_slice"] -filter "name == core_clk"]
    set tap_total 0.0
    foreach tap $taps {
      set tap_total [expr {$tap_total + [arrival $tap $corner]}]
    }
    set slice_mean [expr {$tap_total / [llength $taps] + ($tree_min + $tree_max) / 2.0}]

    set means {}
    set gate_latest {}
    foreach gate_root [concat $gate_roots $large_roots] {
      set latest 0.0
      foreach gate [gates_below [[$gate_root findITerm Y] getNet]] {
        set mean [group_middle [[$gate findITerm GCLK] getNet] $corner]
        if {$mean ne ""} {
          dict set means $gate [list $gate_root $mean]
          set latest [expr {max($latest, $mean)}]
        }
      }
      if {$latest > 0} {
        dict set gate_latest $gate_root $latest
      }
    }
    set register_means {}
    foreach register_root $register_roots {
      set mean [group_middle [[$register_root findITerm Y] getNet] $corner]
      if {$mean ne ""} {
        dict set register_means $register_root $mean
      }
    }
    set target [tcl::mathfunc::max $slice_mean {*}[dict values $gate_latest] {*}[dict values $register_means]]

    set inserted 0
    dict for {gate entry} $means {
      lassign $entry gate_root mean
      set count [expr {int(floor(([dict get $gate_latest $gate_root] - $mean) / $step))}]
      pad [$gate findITerm CLK] $count
      incr inserted [expr {max($count, 0)}]
    }
    dict for {gate_root latest} $gate_latest {
      set count [expr {int(floor(($target - $latest) / $step))}]
      pad [$gate_root findITerm A] $count
      incr inserted [expr {max($count, 0)}]
    }
    dict for {register_root mean} $register_means {
      set count [expr {int(floor(($target - $mean) / $step))}]
      pad [$register_root findITerm A] $count
      incr inserted [expr {max($count, 0)}]
    }

    # the slices' taps, all by the same count, from the spine at their column node
    set count [expr {int(floor(($target - $slice_mean) / $step))}]
    foreach inst [[block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm core_clk]
      set node {}
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set node [centre [[$term getInst] getBBox]]
        }
      }
      pad $iterm $count $node htree_drop_[lindex [regexp -all -inline {\d+} [$inst getName]] end]
      incr inserted [expr {max($count, 0)}]
    }
    utl::info FLW 11 "clock balance at $corner: target [format %.1f $target] ps, slice registers\
      [format %.1f $slice_mean] ps before, $inserted delay buffers"
    return $inserted
  }

  # route guides of the trunk nets on M6 along the centre row and on M7 across it, with a via
  # stack at every pin; they replace the global router's own guides before detailed routing
  proc write_guides {names} {
    set tech [ord::get_db_tech]
    set grid [[block] getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set die [[block] getDieArea]
    set row_y [lindex [centre [[centre_row] getBBox]] 1]
    set layers {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      lappend layers [$tech findLayer $name]
    }

    # gcell-aligned box over two points, widened by one gcell on every side
    proc cover {x1 y1 x2 y2} {
      upvar step_x step_x step_y step_y die die
      set left [expr {max([$die xMin], (min($x1, $x2) / $step_x - 1) * $step_x)}]
      set bottom [expr {max([$die yMin], (min($y1, $y2) / $step_y - 1) * $step_y)}]
      set right [expr {min([$die xMax], (max($x1, $x2) / $step_x + 2) * $step_x)}]
      set top [expr {min([$die yMax], (max($y1, $y2) / $step_y + 2) * $step_y)}]
      return [odb::new_Rect $left $bottom $right $top]
    }

    foreach name $names {
      set net [[block] findNet $name]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      set pins {}
      foreach iterm [$net getITerms] {
        set lowest 9
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              set lowest [expr {min($lowest, [$layer getRoutingLevel])}]
            }
          }
        }
        lappend pins [list {*}[centre [$iterm getBBox]] $lowest]
      }
      foreach bterm [$net getBTerms] {
        set bpin [lindex [$bterm getBPins] 0]
        lappend pins [list {*}[centre [$bpin getBBox]] [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]]
      }

      set x_values [lmap pin $pins {lindex $pin 0}]
      set boxes {}
      lappend boxes [list M6 [cover [tcl::mathfunc::min {*}$x_values] $row_y [tcl::mathfunc::max {*}$x_values] $row_y]]
      foreach pin $pins {
        lassign $pin x y level
        if {abs($y - $row_y) > 2 * $step_y} {
          lappend boxes [list M7 [cover $x $y $x $row_y]]
        }
        foreach layer [lrange $layers [expr {$level - 1}] end] {
          lappend boxes [list [$layer getName] [cover $x $y $x $y]]
        }
      }
      foreach box $boxes {
        lassign $box layer_name rect
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
  }
}
