# cells and connections of a routed database, and what a repair changed in them
namespace eval eco {
  variable cells {}
  variable nets {}

  proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
      lappend pins [$term getName]
    }
    return [lsort $pins]
  }

  proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
  }

  proc net_states {block} {
    set states {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set states [$net getName] [net_pins $net]
      }
    }
    return $states
  }

  proc record {block} {
    variable cells [cell_states $block]
    variable nets [net_states $block]
  }

  proc changed_cells {block} {
    variable cells
    set changed {}
    dict for {name state} [cell_states $block] {
      if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
        dict set changed $name 1
      }
    }
    return $changed
  }

  # Only the added and resized cells move in legalization, each kept one site clear of its
  # neighbours. top-route-8's repair stage put a clock pad (clock_delay_2363, BUFx2) against
  # the left edge of a mirrored scan flop, whose SE pin then had no access point (DRT-1231),
  # however often the pin's net was routed again.
  proc legalize {block} {
    set changed [changed_cells $block]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set padded {}
    foreach name [dict keys $changed] {
      set inst [sta::find_instance $name]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend padded $inst
      }
    }
    if {[llength $padded]} {
      set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement
    if {[llength $padded]} {
      set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # signal nets whose pins changed, or whose cells were added, resized or moved
  proc changed_nets {block} {
    variable nets
    set changed [changed_cells $block]
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        lappend found $net
        continue
      }
      foreach term [$net getITerms] {
        if {[dict exists $changed [[$term getInst] getName]]} {
          lappend found $net
          break
        }
      }
    }
    return $found
  }

  proc destroy_wires {nets} {
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # commands in an OpenROAD session of its own, which stops at the first error, with all it
  # prints in the log
  proc run_apart {log script} {
    set body [format {if {[catch {%s} message]} {puts "session stopped: $message"; exit 1}} $script]
    exec openroad -no_init -threads [ord::thread_count] -exit << $body >& $log
  }

  # extracted wires, each corner with its own annotation
  # extract_parasitics rewrites every wire of the database it runs on: it reorders the paths and
  # drops the router's patches, which the detailed router then reads back as shorts and open
  # pins. A routed database is therefore extracted in a session of its own, and only its SPEF is
  # read here.
  proc extract_apart {db rules spef log} {
    file delete $spef
    run_apart $log "
      read_db $db
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      write_spef $spef
    "
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }

  variable home [file normalize [file dirname [info script]]]

  # Detailed route of build/STAGE_unrouted.odb into build/STAGE.odb in sessions of their own,
  # with layers as set_routing_layers takes them. The router can stop with DRT-1231 (a pin
  # without access point) on a net that kept its wire; that net's wire is removed too and the
  # route starts again from the saved database in a new session, because a router that has
  # stopped keeps its partial routes in memory. prepare, if given, runs in the caller before
  # each save. Violations left stop the stage, with build/STAGE_violations.odb kept.
  proc route_apart {block build stage layers iterations drc_report {prepare ""}} {
    variable home
    set unrouted_db $build/${stage}_unrouted.odb
    set log_stem $build/logs/${stage}_route
    set script "
      source $home/eco.tcl
      read_db $unrouted_db
      set_routing_layers $layers
      detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
      eco::check_routed $drc_report $build/${stage}_violations.odb
      write_db $build/${stage}.odb
    "
    set stopped_pins {}
    while {1} {
      if {$prepare ne ""} {
        uplevel 1 $prepare
      }
      write_db $unrouted_db
      set log ${log_stem}_[expr {[llength $stopped_pins] + 1}].log
      if {![catch {run_apart $log $script}]} {
        break
      }
      set file [open $log]
      set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $file] -> pin]
      close $file
      if {!$found || $pin in $stopped_pins || [llength $stopped_pins] == 10} {
        error "detailed route stopped, see $log"
      }
      lappend stopped_pins $pin
      # the router prints a name with its brackets escaped, as the database may hold it or not
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin, an instance not in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      utl::warn FLW 19 "DRT-1231 on $pin: [$net getName] routed again"
      destroy_wires [list $net]
    }
    file delete $unrouted_db
  }

  # guides reach every pin of each net to route. The global router puts a pin that crosses a
  # gcell edge by a few nm into the neighbouring gcell, so a pin within one M2 track of a guide
  # counts as reached.
  # At most limit such nets are mended; more stop the stage, as a sign that the guides are wrong
  # wholesale.
  proc check_guides {block {limit 20}} {
    set reach [[[ord::get_db_tech] findLayer M2] getPitch]
    set unreached {}
    foreach net [$block getNets] {
      set terms [concat [$net getITerms] [$net getBTerms]]
      if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength $terms] < 2} {
        continue
      }
      set guides [lmap guide [$net getGuides] {$guide getBox}]
      foreach term $terms {
        set pin [$term getBBox]
        set reached 0
        foreach guide $guides {
          if {[$guide xMin] - $reach <= [$pin xMax] && [$pin xMin] <= [$guide xMax] + $reach &&
              [$guide yMin] - $reach <= [$pin yMax] && [$pin yMin] <= [$guide yMax] + $reach} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend unreached [$net getName]
          break
        }
      }
    }
    if {[llength $unreached] > $limit} {
      error "[llength $unreached] nets to route have pins outside their guides: [lrange $unreached 0 19]"
    }

    # A few short nets of moved cells were left with guides a gcell away from a pin
    # (net26080, _32397_ and _32406_ on top-route-3). Each gets one guide on M1 to M4 over
    # the gcells of all its pins and their neighbours instead.
    set grid [$block getGCellGrid]
    set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    set die [$block getDieArea]
    foreach name $unreached {
      set net [$block findNet $name]
      set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
      set left [expr {max([$die xMin], ([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $step_x - 1) * $step_x)}]
      set bottom [expr {max([$die yMin], ([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $step_y - 1) * $step_y)}]
      set right [expr {min([$die xMax], ([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $step_x + 2) * $step_x)}]
      set top [expr {min([$die yMax], ([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $step_y + 2) * $step_y)}]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach layer_name {M1 M2 M3 M4} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $left $bottom $right $top] 0
      }
      utl::warn FLW 18 "$name: pins outside its guides, guided over [ord::dbu_to_microns [expr {$right - $left}]] x\
        [ord::dbu_to_microns [expr {$top - $bottom}]] um on M1 to M4"
    }
  }

  # signal nets named in a detailed route's violation report; supply nets and cells are left
  # out, since the router cannot move them
  proc violation_nets {block drc_report} {
    set nets {}
    if {![file exists $drc_report]} {
      return $nets
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "$drc_report names net $name, which is not in the database"
      }
      if {![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
    if {[regexp -all {violation type:} $text] && ![llength $nets]} {
      error "$drc_report has violations without a signal net to route again"
    }
    return $nets
  }

  # violations left by the router stop the stage, with the routed database kept for a look
  proc check_routed {drc_report violations_db} {
    set violations 0
    if {[file exists $drc_report]} {
      set report [open $drc_report]
      set violations [regexp -all {violation type:} [read $report]]
      close $report
    }
    if {![design_is_routed]} {
      error "unrouted nets are left"
    }
    if {$violations > 0} {
      write_db $violations_db
      error "$violations routing violations are left (reports/[file tail $drc_report], [file tail $violations_db])"
    }
  }
}
