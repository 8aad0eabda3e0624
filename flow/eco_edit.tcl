# Cell edits of the repairs on routed designs

# A cell's master, place, orientation and the net on each of its signal pins
# The pins count since repair_timing swaps the nets of commutative pins in place (its pin swap move), which leaves the
# master and place as they were, and the wires of both nets then reach the wrong pins.
proc cell_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins
}

# Note every cell's record
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_record $inst]
  }
  return $cells
}

# Legalize only the new and resized cells, so that few routed nets lose their wires
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The names of the nets that a pin left or joined, from two pin-to-net lists of one cell
proc pin_net_changes {old_pins new_pins} {
  set names {}
  foreach {pins other} [list $old_pins $new_pins $new_pins $old_pins] {
    dict for {pin net_name} $pins {
      if {![dict exists $other $pin] || [dict get $other $pin] ne $net_name} {
        lappend names $net_name
      }
    }
  }
  lsort -unique $names
}

# List the cells added and changed since a snapshot, the count removed, and the signal nets on their pins by name
proc cell_changes {block before} {
  set added {}
  set changed {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne [cell_record $inst]} {
      lappend changed $name
      set old [dict get $before $name]
      set new [cell_record $inst]
      if {[lrange $old 0 3] eq [lrange $new 0 3]} {
        # Same master and place: only the nets that a pin left or joined lose their wires
        # In power-6's last repair, one buffer on the scan enable net moved the SE pins of 32 registers, and taking all
        # their nets made 523 nets to route, their clock nets among them.
        foreach net_name [pin_net_changes [lindex $old 4] [lindex $new 4]] {
          set net [$block findNet $net_name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $net_name $net
          }
        }
        continue
      }
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $added])}]
  dict create added $added changed $changed removed $removed nets $nets
}

# Hang each register that sits straight on an upper net of the link clock tree, more than reach um from its driver,
# on the nearest leaf buffer, and return the report lines and the nets whose pins changed
proc hang_far_clock_pins {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set uppers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_link_clk $name]} continue
    if {[string match clkbuf_leaf_* $name]} {
      lappend leaves $inst
    } else {
      lappend uppers $inst
    }
  }
  set lines {}
  set nets {}
  foreach driver $uppers {
    set net [[$driver findITerm Y] getNet]
    lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach * $dbu} continue
      set nearest ""
      set nearest_distance 1e12
      foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] ok leaf_x leaf_y
        set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$leaf_distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $leaf_distance
        }
      }
      set leaf_net [[$nearest findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend nets $net $leaf_net
      lappend lines [format "Clock pin %s moved from %s (%.1f um away) to %s (%.1f um away)" [$iterm getName] [$net getName] \
        [expr {$distance / double($dbu)}] [$leaf_net getName] [expr {$nearest_distance / double($dbu)}]]
    }
  }
  dict create lines $lines nets $nets
}
