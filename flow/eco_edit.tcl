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

# Feed setup endpoints whose data net detours through a chain of buffers from a buffer of their own
# Repair strings buffers along a net's whole load tree, so a pin at one end of a wide net can be reached by a chain
# that runs the length of the die and back (in 0822f46's run, a replay SRAM's write data ran 330 ps from its
# multiplexer through four buffers by the east edge). For each endpoint under the margin at SS, the chain of buffers
# back to the first other driver is walked; where its length is more than DETOUR times the direct distance, the
# endpoints of that driver go to a new BUFx16f next to the driver, and buffers left without loads are removed.
# Returns the report lines.
proc direct_far_endpoints {block margin {detour 1.5}} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set groups [dict create]
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    lassign [$iterm getAvgXY] ok x y
    set length 0.0
    set hops 0
    set net [$iterm getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lassign [$driver getAvgXY] ok dx dy
      set length [expr {$length + abs($dx - $x) + abs($dy - $y)}]
      set x $dx
      set y $dy
      if {![string match BUF* [[$inst getMaster] getName]]} break
      incr hops
      set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || $hops < 2} continue
    lassign [$iterm getAvgXY] ok ex ey
    set direct [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$length <= $detour * max($direct, 10.0 * $dbu)} continue
    dict lappend groups [$driver getName] [list $iterm [get_property $end slack] $hops [expr {$length / $dbu}] [expr {$direct / $dbu}]]
  }
  set lines {}
  set count 0
  dict for {driver_name ends} $groups {
    set source [$block findITerm $driver_name]
    set gate [$source getInst]
    set name "direct_[incr count]"
    set buffer [odb::dbInst_create $block $strong $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $net
    lassign [$source getAvgXY] ok sx sy
    $buffer setLocation [expr {int($sx)}] [expr {int($sy)}]
    $buffer setPlacementStatus PLACED
    foreach entry $ends {
      lassign $entry iterm slack hops length direct
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend lines [format "%s: %.1f ps, %d buffers over %.0f um from %s (direct %.0f um), now fed by %s" \
        [$iterm getName] $slack $hops $length [$gate getName] $direct $name]
      # Remove the buffers that drive nothing now
      while {[llength [$old getITerms]] == 1} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set upper [[$inst findITerm A] getNet]
        lappend lines "  removed [$inst getName], which drove nothing else"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $upper
      }
    }
  }
  return $lines
}
