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

  # only the added and resized cells move in legalization
  proc legalize {block} {
    set changed [changed_cells $block]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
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
