source [file dirname [info script]]/../common/clock_gates.tcl

namespace eval htree {
  variable trunk_master BUFx16f_ASAP7_75t_L
  variable root_master BUFx12f_ASAP7_75t_L
  variable delay_master BUFx2_ASAP7_75t_R
  variable trunk_nets {}
  variable register_roots {}
  variable gate_roots {}
  variable gate_master ICGx4_ASAP7_75t_L
  # spacing of the trunk's wide wires on M6 and M7 (see build)
  variable spacing 0.072
  variable tap_buffers {}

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
  # A buffer that would lie over a tap cell of its row moves right past it: the buffers are
  # FIRM, and the legalizer cannot part two fixed cells (top-route-9's tree stage stopped with
  # clock_gates_3 and clock_registers_2 over taps of the spine row).
  variable row_taps {}
  proc clear_of_taps {name left width row} {
    variable row_taps
    set y [lindex [$row getOrigin] 1]
    if {![dict size $row_taps]} {
      foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
          lassign [$inst getLocation] tap_x tap_y
          dict lappend row_taps $tap_y [list $tap_x [expr {$tap_x + [$master getWidth]}]]
        }
      }
    }
    set start $left
    set moved 1
    while {$moved} {
      set moved 0
      foreach tap [expr {[dict exists $row_taps $y] ? [dict get $row_taps $y] : {}}] {
        lassign $tap tap_left tap_right
        if {$left < $tap_right && $tap_left < $left + $width} {
          set left $tap_right
          set moved 1
        }
      }
    }
    if {$left != $start} {
      utl::warn FLW 40 "$name moved [ord::dbu_to_microns [expr {$left - $start}]] um right, clear of a tap cell"
    }
    return $left
  }

  proc place_buffer {name master_name x row} {
    set master [[ord::get_db] findMaster $master_name]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {$origin + round(($x - [$master getWidth] / 2.0 - $origin) / $site_width) * $site_width}]
    set left [clear_of_taps $name $left [$master getWidth] $row]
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

  # The row of the spine trunk, a fixed distance below the centre row, so that the H-tree's
  # band on M6 holds its own nets only. With both trunks in the centre row, top-route-7 routed
  # the east H-tree branch beside the spine trunk's nets and a signal net, partly on M4 (26.1 um,
  # 95 vias), and the taps of slices 4 and 5 came 19.4 ps after those of slices 6 and 7 at SS.
  variable spine_offset 10.0
  proc spine_row {} {
    variable spine_offset
    set target [expr {[lindex [centre [[centre_row] getBBox]] 1] - [ord::microns_to_dbu $spine_offset]}]
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $target && $target < [$box yMax]} {
        return $row
      }
    }
    error "no row [set spine_offset] um below the centre row"
  }

  # the spine row nearest a slice clock pin, on the spine's side of it
  proc tap_row {pin_x pin_y} {
    set slices {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend slices [$inst getBBox]
      }
    }
    set best {}
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
        continue
      }
      set covered 0
      foreach slice $slices {
        if {[$box yMin] < [$slice yMax] && [$slice yMin] < [$box yMax]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    if {![llength $best]} {
      error "no free row beside the slice clock pin at [ord::dbu_to_microns $pin_x] um"
    }
    return [lindex $best 1]
  }

  # Two trunks of the same shape leave the core_clk port: the H-tree to the slices, and the
  # spine trunk to the roots of the top's register and clock gate trees. Each has a root in
  # the centre row above the port, a buffer halfway to the outer columns on each side and a
  # buffer at each column. The H-tree's column buffer drives one tap buffer beside each of
  # its two slices' clock pins and nothing else, so that every tap driver sees the same wire
  # and load, and no register tree loads the tap path.
  proc build {} {
    variable trunk_master
    variable root_master
    variable trunk_nets
    variable register_roots
    variable gate_roots
    variable tap_buffers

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
    # each clock gate split into parts by location, with a copy of the gate for each part
    foreach iterm [split_gates $clock_net] {
      lappend sinks [list gate $iterm]
    }

    set quarter_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
      [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]

    # the H-tree's buffers in the centre row, the spine trunk's in its own row below it and one
    # step east, so that the port's net reaches the two roots on separate wires
    set gap [ord::microns_to_dbu 1.0]
    set step [expr {[[[ord::get_db] findMaster $trunk_master] getWidth] + $gap}]
    foreach {prefix shift row} [list htree 0 [centre_row] htree_spine $step [spine_row]] {
      set root [place_buffer ${prefix}_root $trunk_master [expr {$middle + $shift}] $row]
      set quarters [lmap x $quarter_x side {west east} {place_buffer ${prefix}_$side $trunk_master [expr {$x + $shift}] $row}]
      set column_buffers {}
      foreach x $column_x index {0 1 2 3} {
        lappend column_buffers [place_buffer ${prefix}_column_$index $trunk_master [expr {$x + $shift}] $row]
      }
      dict set trunks $prefix [list $root $quarters $column_buffers]
    }

    # the port net drives the two roots alone, at the plain width: a wide wire over the narrow
    # port pin is not a rectangle (Rect Only), which the router cannot mend
    foreach iterm [$clock_net getITerms] {
      $iterm disconnect
    }
    set trunk_nets [list $clock_net]
    dict for {prefix parts} $trunks {
      lassign $parts root quarters column_buffers
      [$root findITerm A] connect $clock_net
      set trunk [new_net ${prefix}_trunk]
      [$root findITerm Y] connect $trunk
      foreach quarter $quarters {
        [$quarter findITerm A] connect $trunk
      }
      lappend trunk_nets $trunk
      foreach quarter $quarters pair {{0 1} {2 3}} side {west east} {
        set net [new_net ${prefix}_${side}_branch]
        [$quarter findITerm Y] connect $net
        foreach index $pair {
          [[lindex $column_buffers $index] findITerm A] connect $net
        }
        lappend trunk_nets $net
      }
      foreach buffer $column_buffers index {0 1 2 3} {
        set net [new_net ${prefix}_column_${index}_out]
        [$buffer findITerm Y] connect $net
        lappend trunk_nets $net
      }
    }

    # a tap buffer in the spine row beside each slice clock pin, on the H-tree's column net
    set tap_buffers {}
    foreach x $column_x index {0 1 2 3} {
      set column_net [[[lindex [dict get $trunks htree] 2 $index] findITerm Y] getNet]
      foreach tap [dict get $columns $x] {
        lassign [centre [$tap getBBox]] pin_x pin_y
        set slice [lindex [regexp -all -inline {\d+} [[$tap getInst] getName]] end]
        set buffer [place_buffer htree_tap_$slice $trunk_master $pin_x [tap_row $pin_x $pin_y]]
        [$buffer findITerm A] connect $column_net
        set drop [new_net clock_tap_$slice]
        [$buffer findITerm Y] connect $drop
        $tap connect $drop
        lappend tap_buffers $buffer
      }
    }

    # register and clock gate tree roots beside the spine trunk's column buffers. The gates'
    # registers sit one gate below their root, so the two kinds of group are balanced apart.
    set register_roots {}
    set gate_roots {}
    set row [spine_row]
    foreach buffer [lindex [dict get $trunks htree_spine] 2] x $column_x index {0 1 2 3} {
      set net [[$buffer findITerm Y] getNet]
      set register_root [place_buffer clock_registers_$index $root_master [expr {$x + 2 * $step}] $row]
      set gate_root [place_buffer clock_gates_$index $root_master [expr {$x - $step}] $row]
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

    # a root without sinks is removed
    foreach kind {register_roots gate_roots} {
      set kept {}
      foreach root [set $kind] {
        set net [[$root findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $root
          odb::dbNet_destroy $net
        } else {
          lappend kept $root
        }
      }
      set $kind $kept
    }

    # trunk wires at three times the minimum width on M7 and at 0.16 um on M6: the deck bars a
    # width that is an even multiple of the minimum (M6.W.3 on M6's jogs, and M7.W.3 at the ends
    # of the M7 drops, which top-route-4-phys's DRC found at 0.064 um beside column 1). Their
    # spacing is the LEF's for wires wider than 0.033 um on M6 and M7, 0.072 um: at the rule's
    # former 0.064 um, sign-off's routing check found two M6 spacing misses beside
    # htree_column_2_out on top-route-9, which the router had held to the rule.
    variable spacing
    create_ndr -name htree -width {M6 0.16 M7 0.096} -spacing [list M6 $spacing M7 $spacing]
    foreach net [lrange $trunk_nets 1 end] {
      assign_ndr -ndr htree -net [$net getName]
    }
    utl::info FLW 10 "H-tree: root at [ord::dbu_to_microns $middle] um, quarter nodes at\
      [lmap x $quarter_x {ord::dbu_to_microns $x}] um, column nodes at [lmap x $column_x {ord::dbu_to_microns $x}] um,\
      [llength $tap_buffers] tap buffers, [llength $sinks] register and gate clock pins on [llength $register_roots]\
      register and [llength $gate_roots] gate roots"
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

  # Every gate is copied so that each copy drives at most split_maximum registers within
  # split_span um straight, and the copies are the sinks of their column's gate tree. Gates
  # split into runs of up to 192 registers along a column, each with a tree below it, put the
  # gated registers 100 ps later than the ungated ones, and the gates were the latest group.
  variable split_maximum 24
  variable split_span 40
  proc split_gates {clock_net} {
    variable split_maximum
    variable split_span
    variable gate_master
    set added {}
    foreach inst [[block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend added {*}[clock_gates::split $inst $split_maximum $split_span $gate_master CLOCK]
      }
    }
    utl::info FLW 16 "clock gates split: [llength $added] copies"
    return $added
  }

  proc trunk_names {} {
    variable trunk_nets
    return [lmap net $trunk_nets {$net getName}]
  }

  proc trunk_cells {} {
    variable register_roots
    variable gate_roots
    variable tap_buffers
    set names {}
    foreach prefix {htree htree_spine} {
      lappend names ${prefix}_root ${prefix}_west ${prefix}_east
      foreach index {0 1 2 3} {
        lappend names ${prefix}_column_$index
      }
    }
    return [concat $names [lmap inst [concat $tap_buffers $register_roots $gate_roots] {$inst getName}]]
  }

  # nets that get a tree from the builder: the register roots, and fabric_clk with its own
  # gated clocks
  proc register_tree_nets {} {
    variable register_roots
    set nets {}
    foreach root $register_roots {
      lappend nets [[$root findITerm Y] getNet]
    }
    set fabric [[[block] findBTerm fabric_clk] getNet]
    lappend nets $fabric
    foreach iterm [$fabric getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
    return [join [lsort -unique [lmap net $nets {$net getName}]] " "]
  }

  # the gate roots, whose trees end at the clock gates; the gates drive their registers
  # without a tree
  proc gate_tree_nets {} {
    variable gate_roots
    return [join [lmap root $gate_roots {[[$root findITerm Y] getNet] getName}] " "]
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

  # Each slice clock pin gets the same chain of count pad buffers between its tap buffer and
  # the pin, placed at the tap buffer, so that only the short tap nets change. The repair stage
  # uses this where routing left the top's latest registers later than the slices' latest.
  # On top-route-4's routed database one BUFx2_ASAP7_75t_R there added 57 ps to the taps at
  # SS and one BUFx4_ASAP7_75t_R 50.6 ps, far more than the 27 ps of a pad inside the top's
  # trees; the stronger one keeps the slice's clock pin's slew lower.
  variable tap_pad_master BUFx4_ASAP7_75t_R
  proc pad_taps {count} {
    variable tap_pad_master
    if {$count <= 0} {
      return 0
    }
    set padded 0
    foreach inst [[block] getInsts] {
      if {![regexp {^htree_tap_[0-9]+$} [$inst getName]]} {
        continue
      }
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        error "[$inst getName] drives more than its slice's clock pin"
      }
      pad [lindex $sinks 0] $count $inst $tap_pad_master
      incr padded
    }
    if {$padded != 8} {
      error "$padded tap buffers found, 8 expected"
    }
    utl::info FLW 23 "each of the 8 slice clock pins padded with $count delay buffers"
    return [expr {8 * $count}]
  }

  # The tap buffers of each column are given one master from the list below, the one that
  # brings the column's taps nearest the latest tap without passing it, at the given corner:
  # smaller sizes and the slower flavour are slower, in steps of a few ps. The eight routes
  # from the port to the taps are drawn alike, but detailed routing did not lay them alike:
  # on top-route-5, -6 and -7 the east branch took M4 and M5 for 23 to 26 um beside the other
  # trunks on M6, and column 2's taps came 12 to 23 ps after the others at SS. Only the tap
  # buffers change master; their nets keep their wires, and a larger footprint is legalized
  # by the repair stage with its other cells.
  variable tap_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
  proc trim_taps {corners} {
    variable tap_masters
    set columns {}
    foreach inst [[block] getInsts] {
      if {[regexp {^htree_tap_([0-9]+)$} [$inst getName] -> slice]} {
        set pin [get_pins gen_slice\[$slice\].u_slice/core_clk]
        dict lappend columns [[[$inst findITerm A] getNet] getName] [list $inst $pin]
      }
    }
    if {[dict size $columns] != 4} {
      error "tap buffers on [dict size $columns] column nets, 4 expected"
    }
    # mean tap arrival of a column at each corner
    proc column_arrival {taps corners} {
      sta::worst_slack_cmd max
      set times {}
      foreach corner $corners {
        set total 0.0
        foreach tap $taps {
          set total [expr {$total + [arrival [lindex $tap 1] $corner]}]
        }
        lappend times [expr {$total / [llength $taps]}]
      }
      return $times
    }
    proc set_master {taps name} {
      set master [[ord::get_db] findMaster $name]
      foreach tap $taps {
        set inst [lindex $tap 0]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
      }
    }
    # the largest gap to the latest column over the corners, and whether a corner passes it
    proc gap {times targets} {
      set worst 0.0
      set late 0
      foreach time $times target $targets {
        set worst [expr {max($worst, abs($target - $time))}]
        if {$time > $target + 0.5} {
          set late 1
        }
      }
      return [list $worst $late]
    }
    set before {}
    dict for {net taps} $columns {
      dict set before $net [column_arrival $taps $corners]
    }
    # the latest column at the first corner sets the targets
    set latest ""
    set latest_time -1
    dict for {net times} $before {
      if {[lindex $times 0] > $latest_time} {
        set latest $net
        set latest_time [lindex $times 0]
      }
    }
    set targets [dict get $before $latest]
    set chosen {}
    dict for {net taps} $columns {
      set best [[[lindex $taps 0 0] getMaster] getName]
      set best_times [dict get $before $net]
      lassign [gap $best_times $targets] best_gap
      if {$net ne $latest} {
        foreach name $tap_masters {
          set_master $taps $name
          set times [column_arrival $taps $corners]
          lassign [gap $times $targets] this_gap late
          if {!$late && $this_gap < $best_gap} {
            set best $name
            set best_times $times
            set best_gap $this_gap
          }
        }
        set_master $taps $best
      }
      lappend chosen "$net $best [lmap a [dict get $before $net] b $best_times {format %.1f/%.1f $a $b}]"
    }
    utl::info FLW 30 "tap buffers, column net, master, mean tap arrival before/after at $corners: [join $chosen {; }]"
  }

  # the slices' registers at one corner, earliest and latest: the taps and the slice view's
  # clock-tree paths
  proc slice_range {slice_library corner} {
    lassign [slice_tree $slice_library] tree_min tree_max
    sta::worst_slack_cmd max
    set taps [get_pins -of_objects [get_cells -filter "ref_name == ddf_slice"] -filter "name == core_clk"]
    set times [lmap tap $taps {arrival $tap $corner}]
    return [list [expr {[tcl::mathfunc::min {*}$times] + $tree_min}] [expr {[tcl::mathfunc::max {*}$times] + $tree_max}]]
  }

  # middle of the arrival range of the registers below a net, through buffers and clock gates
  proc group_middle {net corner} {
    set name [$net getName]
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
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    utl::info FLW 17 "$name: [llength $times] registers at $corner,\
      [format %.1f $low] to [format %.1f $high] ps"
    return [expr {($low + $high) / 2.0}]
  }

  # a chain of delay buffers ahead of one clock pin, each driving a net of its own, at the pin's
  # cell
  variable pads 0
  proc pad {iterm count {beside ""} {master_name ""}} {
    variable delay_master
    variable pads
    if {$master_name eq ""} {
      set master_name $delay_master
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$beside eq ""} {
      set beside [$iterm getInst]
    }
    lassign [centre [$beside getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      # a later stage's session starts counting again, past the pads that are there
      while {[[block] findInst clock_delay_$pads] ne "NULL" || [[block] findNet clock_delay_${pads}_out] ne "NULL"} {
        incr pads
      }
      set buffer [odb::dbInst_create [block] $master clock_delay_$pads]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      set driven [new_net clock_delay_${pads}_out]
      set feed [$iterm getNet]
      # the clock nets are held from repair after the tree stage; the hold is lifted for the
      # change and put back
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      $iterm disconnect
      $iterm connect $driven
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $driven
      $feed setDoNotTouch $held
      incr pads
    }
  }

  # Leaves of the top's register and gate trees, each with the latest arrival of its registers at
  # one corner: every clock gate below a root, padded at its CLK pin, and every net that drives
  # registers straight, padded at its driver's input. A net that drives registers beside other
  # clock loads has each of those registers as a leaf of its own.
  proc leaves {corner} {
    set found {}
    foreach root [[block] getInsts] {
      if {![regexp {^clock_(registers|gates)_[0-9]+$} [$root getName]]} {
        continue
      }
      set nets [list [[$root findITerm Y] getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers {}
        set others 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            lappend registers [list $iterm [arrival [get_pins [$inst getName]/CLK] $corner]]
            continue
          }
          # the tree builder's dummy loads drive nothing
          if {[string match clkload* [$inst getName]]} {
            continue
          }
          incr others
          if {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            set times {}
            if {$gated ne "NULL"} {
              foreach term [$gated getITerms] {
                set flop [$term getInst]
                if {[$term isInputSignal] && [string match SDF* [[$flop getMaster] getName]]} {
                  lappend times [arrival [get_pins [$flop getName]/CLK] $corner]
                }
              }
            }
            if {[llength $times]} {
              lappend found [list [$inst findITerm CLK] [tcl::mathfunc::max {*}$times]]
            }
          } elseif {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
          } else {
            error "[$inst getName] ($master) in the top's clock tree below [$root getName]"
          }
        }
        if {![llength $registers]} {
          continue
        }
        if {$others} {
          lappend found {*}$registers
        } else {
          set driver [[$net getFirstOutput] getInst]
          lappend found [list [$driver findITerm A] [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 1}]]]
        }
      }
    }
    return $found
  }

  # Every leaf is brought up to the latest leaf with pad buffers of step ps, rounded down, so
  # that no register passes the latest one and the top's registers come within one step of
  # each other. The tree builder balances a gate tree at the gates' CLK pins, not at their
  # registers, and left the top's registers 89 ps apart at the tree stage of top-route-4 (the
  # gates alone 22 to 55 ps from CLK to their registers); routing spread them to 114.9 ps.
  #
  # With a ceiling, the leaves are brought up to the ceiling at most. The repair stage gives the
  # slices' latest registers as the ceiling, so that the pass cannot spread the top and the
  # slices further apart than they are.
  proc balance_leaves {corner step {ceiling ""}} {
    sta::worst_slack_cmd max
    set leaves [leaves $corner]
    if {![llength $leaves]} {
      error "no leaves below the top's clock roots"
    }
    set times [lmap leaf $leaves {lindex $leaf 1}]
    set target [tcl::mathfunc::max {*}$times]
    if {$ceiling ne "" && $ceiling < $target} {
      set target $ceiling
    }
    set inserted 0
    set padded 0
    foreach leaf $leaves {
      lassign $leaf iterm latest
      set count [expr {int(floor(($target - $latest) / $step))}]
      if {$count > 0} {
        pad $iterm $count
        incr inserted $count
        incr padded
      }
    }
    set range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set added "$padded leaves padded with $inserted delay buffers"
    utl::info FLW 20 "leaf balance at $corner: [llength $leaves] leaves at $range, target [format %.1f $target] ps, $added"
    return $inserted
  }

  # every register group of the top, the registers and the gated registers below each column
  # root, is brought to the latest group or to the slices' registers, whichever is later. a
  # group is placed by the middle of its arrival range, the slices by the mean tap arrival plus
  # the middle of the slice view's clock-tree path. a pad buffer is taken as step ps, and counts
  # are rounded down so that no group passes the target; a later round takes the rest
  proc balance {slice_library corner step} {
    variable register_roots
    variable gate_roots

    lassign [slice_tree $slice_library] tree_min tree_max
    sta::worst_slack_cmd max
    set taps [get_pins -of_objects [get_cells -filter "ref_name == ddf_slice"] -filter "name == core_clk"]
    set tap_total 0.0
    foreach tap $taps {
      set tap_total [expr {$tap_total + [arrival $tap $corner]}]
    }
    set slice_mean [expr {$tap_total / [llength $taps] + ($tree_min + $tree_max) / 2.0}]

    set group_means {}
    foreach root [concat $register_roots $gate_roots] {
      set mean [group_middle [[$root findITerm Y] getNet] $corner]
      if {$mean ne ""} {
        dict set group_means $root $mean
      }
    }
    set target [tcl::mathfunc::max $slice_mean {*}[dict values $group_means]]

    set inserted 0
    dict for {root mean} $group_means {
      set count [expr {int(floor(($target - $mean) / $step))}]
      pad [$root findITerm A] $count
      incr inserted [expr {max($count, 0)}]
    }

    # the slices' taps, all by the same count, ahead of their tap buffers
    variable tap_buffers
    set count [expr {int(floor(($target - $slice_mean) / $step))}]
    foreach buffer $tap_buffers {
      pad [$buffer findITerm A] $count
      incr inserted [expr {max($count, 0)}]
    }
    utl::info FLW 11 "clock balance at $corner: target [format %.1f $target] ps, slice registers\
      [format %.1f $slice_mean] ps before, $inserted delay buffers"
    return $inserted
  }

  # The band of M6 along a trunk row that the trunks' guides cover, 3 um above and below
  # the row's centre (2 um until top-route-8; the trunk and branch nets now take its two
  # halves). With guides one gcell (0.57 um) either side of the row and the band open
  # to every net, top-route-5 routed the east H-tree branch beside 11 to 15 other nets' M6
  # wires there, and it left M6 for M4 and M5 over 23 um with 87 vias (the west branch 5.5 um
  # with 37): the taps of column 2 came 13 to 16 ps after the others at SS.
  proc trunk_band {{row ""}} {
    if {$row eq ""} {
      set row [centre_row]
    }
    set row_y [lindex [centre [$row getBBox]] 1]
    set half [ord::microns_to_dbu 3.0]
    return [list [expr {$row_y - $half}] [expr {$row_y + $half}]]
  }

  # the global router leaves a fifth of M6 in the trunks' bands to other nets, so that detailed
  # routing finds the bands nearly empty
  proc reserve_band {} {
    set die [[block] getDieArea]
    foreach row [list [centre_row] [spine_row]] {
      lassign [trunk_band $row] low high
      set box [lmap value [list [$die xMin] $low [$die xMax] $high] {ord::dbu_to_microns $value}]
      set_global_routing_region_adjustment $box -layer M6 -adjustment 0.8
      utl::info FLW 28 "M6 from y [lindex $box 1] to [lindex $box 3] um kept for the clock trunks"
    }
  }

  # the rows whose bands a trunk net's M6 guide covers: the spine trunk's nets lie in the spine
  # row, the H-tree's in the centre row, and the port's net reaches both roots
  proc guide_rows {name} {
    if {[string match htree_spine_* $name]} {
      return [list [spine_row]]
    } elseif {[string match htree_* $name]} {
      return [list [centre_row]]
    }
    return [list [centre_row] [spine_row]]
  }

  # route guides of the trunk nets on M6 along their rows and on M7 across them, with a via
  # stack at every pin; they replace the global router's own guides before detailed routing
  proc write_guides {names} {
    set tech [ord::get_db_tech]
    set grid [[block] getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set die [[block] getDieArea]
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
      set rows [guide_rows $name]
      foreach row $rows {
        lassign [trunk_band $row] band_low band_high
        # A trunk net (root to the quarter buffers) runs past the inner column's buffer, where
        # the branch from the quarter buffer ends and the column net rises: on top-route-8 the
        # router took the H-tree trunk round them with M4 jogs (11.6 um, 39 vias, most on the
        # east side) and the east taps came 10 to 13 ps after the west. The trunk's M6 guide
        # is the upper part of the band and a branch's the lower part, three gcells clear of
        # the row's centre, so that the two never cross; each pin's own cover joins them to
        # the row.
        set row_y [lindex [centre [$row getBBox]] 1]
        if {[string match *_trunk $name]} {
          set band_low [expr {$row_y + 3 * $step_y}]
        } elseif {[string match *_branch $name]} {
          set band_high [expr {$row_y - 3 * $step_y}]
        }
        lappend boxes [list M6 [cover [tcl::mathfunc::min {*}$x_values] $band_low [tcl::mathfunc::max {*}$x_values] $band_high]]
      }
      set row_y [lindex [centre [[lindex $rows 0] getBBox]] 1]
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
