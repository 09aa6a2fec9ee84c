# Load-pin slew on routed, extracted wires, mended by the driver's threshold voltage flavour.
# The repairs before routing size drivers on estimated wires; a BUFx2 whose routed wire came
# out at 31 fF over 57 um gave 333 ps at its loads against the 320 ps limit (slice-route-6).
# A faster flavour of the same cell shares its layout, so the routed wires stay as they are.
namespace eval slew {
  variable flavours {R L SL}

  # the faster (step 1) or slower (step -1) flavour of a cell's master, or "" if it has none
  # or must keep its flavour (flops, clock gates, the clock tree, blocks)
  proc other_flavour {inst step} {
    variable flavours
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match clk* [$inst getName]] ||
        [string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
      return ""
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
      return ""
    }
    set cells [get_lib_cells -quiet */$base[lindex $flavours $index]]
    if {![llength $cells]} {
      return ""
    }
    return [lindex $cells 0]
  }

  # input pins of cells whose slew at any corner exceeds the threshold, with their slew
  proc over {threshold} {
    set found {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $threshold} {
        dict set found [get_full_name $pin] $value
      }
    }
    return $found
  }

  # Drivers of load pins over the threshold take a faster flavour, round by round, unless the
  # swap leaves their output under the hold floor; such a swap is taken back. Returns the pins
  # still over the threshold.
  proc mend {threshold hold_floor} {
    for {set round 1} {$round <= 2} {incr round} {
      set pins [over $threshold]
      set drivers {}
      dict for {name value} $pins {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property $driver is_port]} {
          puts [format "slew: %s %.1f ps, driven by a port or no single cell" $name $value]
          continue
        }
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [list $name $value]
      }
      set swapped 0
      dict for {cell load} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell]]
        set before [[$inst getMaster] getName]
        set faster [other_flavour $inst 1]
        if {$faster eq ""} {
          puts [format "slew: %s %.1f ps, its driver %s (%s) has no faster flavour" {*}$load $cell $before]
          continue
        }
        replace_cell [get_cells $cell] $faster
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        set hold [get_property $output slack_min]
        if {$hold ne "" && $hold < $hold_floor} {
          replace_cell [get_cells $cell] [lindex [get_lib_cells */$before] 0]
          puts [format "slew: %s %.1f ps, %s kept as %s: hold slack %.1f ps when faster" {*}$load $cell $before $hold]
          continue
        }
        lassign $load name value
        puts [format "slew: %s %.1f ps -> %.1f ps, driver %s %s -> %s" $name $value \
          [get_property [get_pins $name] slew_max] $cell $before [get_name $faster]]
        incr swapped
      }
      if {!$swapped} {
        break
      }
    }
    return [over $threshold]
  }
}
