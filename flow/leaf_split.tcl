# Register clock pins far down a leaf net of the clock tree: hang them on a nearer leaf buffer of the same clock net,
# or on a copy of their own leaf buffer
#
# The global router keeps the clock layers (M4 to M7) for the upper nets of a tree only: a leaf net, which drives
# registers, is routed like a signal, mostly on M2 and M3. In power-7, clknet_leaf_39_link_clk drove 11 registers over
# a box of 64 by 44 um, on 61 um of M2 and 46 um of M3, and sign-off read 72.7 and 70.6 ps of clock slew at TT on the
# two registers 58 and 61 um from its buffer (limit 60 ps); a write gate's leaf read 65.2 ps on a register 59.5 um away.

namespace eval leaf_split {
  variable splits 0
}

# Leaf buffers of each clock net, by the net that the tree was built from
# A copy made here keeps the family in its name (clkbuf_leaf_split_N_ROOT), so that a later pass finds it again.
proc leaf_split::families {block} {
  set families [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_(?:split_)?[0-9]+_(.*)$} [$inst getName] -> root]} {
      dict lappend families $root $inst
    }
  }
  return $families
}

proc leaf_split::is_register {inst} {
  regexp {^S?DFF|^SDF} [[$inst getMaster] getName]
}

proc leaf_split::distance {iterm x y} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# Move one register clock pin off the leaf net of driver: to the nearest other leaf buffer of the family within reach
# um of the pin and at most half as far from it as driver, or else, where the pin lies at least copy_from um from
# driver, to a new copy of driver placed at the pin and fed from driver's own input.
# Returns a dict: line (the report line, empty if the pin stays), nets (the nets whose pins changed) and copy (the new
# buffer, or "").
proc leaf_split::move_pin {block iterm driver leaves reach {copy_from 0}} {
  variable splits
  set dbu [$block getDbUnitsPerMicron]
  set net [[$driver findITerm Y] getNet]
  lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
  lassign [$iterm getAvgXY] ok x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set nearest ""
  set nearest_distance [expr {min($reach * $dbu, $distance / 2.0)}]
  foreach leaf $leaves {
    if {$leaf eq $driver} continue
    set leaf_distance [distance [$leaf findITerm Y] $x $y]
    if {$leaf_distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $leaf_distance
    }
  }
  set copy ""
  set nets [list $net]
  if {$nearest eq "" && $distance < $copy_from * $dbu} {
    return [dict create line "" nets {} copy ""]
  }
  if {$nearest eq ""} {
    if {![regexp {^clkbuf_leaf_(?:split_)?[0-9]+_(.*)$} [$driver getName] -> root]} {
      error "leaf split: [$driver getName] is not a leaf buffer"
    }
    incr splits
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_split_${splits}_$root"]
    set copy_net [odb::dbNet_create $block "clknet_leaf_split_${splits}_$root"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    lappend nets [[$driver findITerm A] getNet]
    set nearest $copy
    set nearest_distance 0
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $leaf_net
  lappend nets $leaf_net
  set line [format "Clock pin %s moved from %s (%.1f um away) to %s (%.1f um away%s)" [$iterm getName] [$net getName] \
    [expr {$distance / double($dbu)}] [$leaf_net getName] [expr {$nearest_distance / double($dbu)}] \
    [expr {$copy eq "" ? "" : ", a new copy of [$driver getName]"}]]
  dict create line $line nets $nets copy $copy
}

# Legalize the given cells alone, every other placed cell held where it is
proc leaf_split::legalize {block cells} {
  if {![llength $cells]} {
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Hang each register clock pin more than reach um from its leaf buffer elsewhere (see move_pin), and return a dict of
# the report lines and the nets whose pins changed
proc leaf_split::hang_far {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set families [families $block]
  set lines {}
  set nets {}
  set copies {}
  dict for {root leaves} $families {
    foreach driver $leaves {
      lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_register [$iterm getInst]]} continue
        if {[distance $iterm $driver_x $driver_y] <= $reach * $dbu} continue
        set moved [move_pin $block $iterm $driver $leaves $reach]
        lappend lines [dict get $moved line]
        lappend nets {*}[dict get $moved nets]
        if {[dict get $moved copy] ne ""} {
          lappend copies [dict get $moved copy]
          lappend leaves [dict get $moved copy]
          dict set families $root $leaves
        }
      }
    }
  }
  legalize $block $copies
  dict create lines $lines nets [lsort -unique $nets]
}

# Split leaf nets on the estimated clock slew at their register pins
# Each round estimates the wires from the placement and, on every leaf net where a register clock pin's slew (the
# worst over the loaded corners) is over limit_ps, moves the register farthest from the leaf buffer that no earlier
# move touched (see move_pin; a copy only for a pin copy_from um or more away). The farthest register ends the longest
# branch, so its move shortens the net for the others too. A moved register is not moved again, so that two slow
# neighbours cannot pass one register back and forth.
# Returns a dict: lines (the report lines) and worst (the worst register clock pin slew left, in ps, and its pin).
proc leaf_split::split_slow {block limit_ps reach copy_from rounds} {
  set lines {}
  set moved_pins [dict create]
  set worst {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    sta::find_delays
    set families [families $block]
    set slow [dict create]
    set worst [list 0.0 ""]
    set over 0
    foreach pin [all_registers -clock_pins] {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "" || $iterm eq "NULL" || ![is_register [$iterm getInst]]} continue
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [$iterm getName]]
      }
      if {$slew <= $limit_ps} continue
      incr over
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {![regexp {^clkbuf_leaf_(?:split_)?[0-9]+_(.*)$} [$driver getName] -> root]} continue
      dict set slow $driver $root
    }
    lappend lines [format "Round %d: %d register clock pins over %.0f ps on %d leaf nets, worst %.1f ps at %s" \
      $round $over $limit_ps [dict size $slow] {*}$worst]
    if {![dict size $slow] || $round > $rounds} break
    set copies {}
    set moves 0
    dict for {driver root} $slow {
      lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
      set farthest ""
      set farthest_distance -1
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_register [$iterm getInst]]} continue
        if {[dict exists $moved_pins [$iterm getName]]} continue
        set d [distance $iterm $driver_x $driver_y]
        if {$d > $farthest_distance} {
          set farthest $iterm
          set farthest_distance $d
        }
      }
      if {$farthest eq ""} continue
      set moved [move_pin $block $farthest $driver [dict get $families $root] $reach $copy_from]
      if {[dict get $moved line] eq ""} continue
      dict set moved_pins [$farthest getName] 1
      lappend lines "Round $round: [dict get $moved line]"
      incr moves
      if {[dict get $moved copy] ne ""} {
        lappend copies [dict get $moved copy]
        dict lappend families $root [dict get $moved copy]
      }
    }
    # Legalize each round's copies before the next estimate
    legalize $block $copies
    if {!$moves} break
  }
  lappend lines [format "Worst register clock pin slew left on the placement estimate: %.1f ps at %s" {*}$worst]
  dict create lines $lines worst $worst
}
