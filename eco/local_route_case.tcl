# Test ECO for the local route

read_db $::env(ECO_CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $::env(ECO_CASE_CLOCK)]
set enable_net [$block findNet $::env(ECO_CASE_ENABLE)]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "local_route_case: no net $::env(ECO_CASE_CLOCK) or $::env(ECO_CASE_ENABLE)"
}

# Find the cluster around the clock leaf's flops
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {3 * $dbu}]
set cluster [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "local_route_case: cluster of $::env(ECO_CASE_CLOCK) at ([expr {[lindex $cluster 0] / double($dbu)}],\
  [expr {[lindex $cluster 1] / double($dbu)}]) to ([expr {[lindex $cluster 2] / double($dbu)}], [expr {[lindex $cluster 3] / double($dbu)}]) um"

proc inside {iterm area} {
  set box [$iterm getBBox]
  expr {[$box xMin] >= [lindex $area 0] && [$box yMin] >= [lindex $area 1]
        && [$box xMax] <= [lindex $area 2] && [$box yMax] <= [lindex $area 3]}
}

# Pick short signal nets with every pin in the cluster, driven by a cell output
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $net eq $enable_net || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set ok 1
  foreach iterm $iterms {
    if {![inside $iterm $cluster] || [string match TAPCELL* [[[$iterm getInst] getMaster] getName]]} {
      set ok 0
      break
    }
  }
  if {$ok} {
    lappend candidates [$net getName]
  }
}
set candidates [lsort $candidates]
puts "local_route_case: [llength $candidates] short nets lie in the cluster"
if {[llength $candidates] < 18} {
  error "local_route_case: the cluster holds [llength $candidates] short nets, 18 are needed"
}
set taps [lrange $candidates 0 11]
set cuts [lrange $candidates 12 17]

# Add the cells and their nets
# Every cell starts at the middle of the cluster and is legalized below next to the cells it connects.
set cells {}
proc add_cell {name master_name} {
  global block cluster cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "local_route_case: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {([lindex $cluster 0] + [lindex $cluster 2]) / 2}] [expr {([lindex $cluster 1] + [lindex $cluster 3]) / 2}]
  $inst setPlacementStatus PLACED
  lappend cells $inst
  return $inst
}
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend new_nets $name
  return $net
}
proc join_pin {inst pin net_name} {
  global block touched
  set net [$block findNet $net_name]
  set iterm [$inst findITerm $pin]
  if {$net eq "NULL" || $iterm eq "NULL"} {
    error "local_route_case: cannot join [$inst getName]/$pin to $net_name"
  }
  $iterm connect $net
  dict set touched $net_name 1
}
set new_nets {}
set touched [dict create]

# Add four scan flops on the clock leaf and scan enable, in a chain of their own
set flops {}
for {set index 0} {$index < 4} {incr index} {
  set flop [add_cell eco_flop_$index SDFHx1_ASAP7_75t_L]
  lappend flops $flop
  new_net eco_q_$index
  join_pin $flop CLK [$clock_net getName]
  join_pin $flop SE [$enable_net getName]
  join_pin $flop QN eco_q_$index
}
for {set index 1} {$index < 4} {incr index} {
  join_pin [lindex $flops $index] SI eco_q_[expr {$index - 1}]
}

# Feed each flop from an AO21 of a tapped net, its own output and an inverted tapped net
for {set index 0} {$index < 4} {incr index} {
  set inverter [add_cell eco_inv_$index INVx1_ASAP7_75t_L]
  new_net eco_inv_$index
  join_pin $inverter A [lindex $taps [expr {4 + $index}]]
  join_pin $inverter Y eco_inv_$index
  set gate [add_cell eco_ao_$index AO21x1_ASAP7_75t_L]
  new_net eco_d_$index
  join_pin $gate A1 [lindex $taps $index]
  join_pin $gate A2 eco_q_$index
  join_pin $gate B eco_inv_$index
  join_pin $gate Y eco_d_$index
  join_pin [lindex $flops $index] D eco_d_$index
}
set inverter [add_cell eco_inv_4 INVx1_ASAP7_75t_L]
new_net eco_si
join_pin $inverter A [lindex $taps 8]
join_pin $inverter Y eco_si
join_pin [lindex $flops 0] SI eco_si

# Gate one load of each cut net with a flop output and a tapped net
for {set index 0} {$index < 6} {incr index} {
  set old_net [$block findNet [lindex $cuts $index]]
  set load ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  if {$load eq ""} {
    error "local_route_case: [$old_net getName] has no load"
  }
  set gate [add_cell eco_and_$index AND3x1_ASAP7_75t_L]
  new_net eco_gated_$index
  join_pin $gate A [$old_net getName]
  join_pin $gate B eco_q_[expr {$index % 4}]
  join_pin $gate C [lindex $taps [expr {8 + $index % 4}]]
  join_pin $gate Y eco_gated_$index
  $load disconnect
  $load connect [$block findNet eco_gated_$index]
}
puts "local_route_case: [llength $cells] cells added, [llength $new_nets] new nets, [expr {[dict size $touched] - [llength $new_nets]}] existing nets touched"

# Move each new cell to the middle of the pins it connects
foreach inst $cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $clock_net || $net eq $enable_net} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [lsearch -exact $cells [$other getInst]] >= 0} continue
      set box [$other getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# Legalize only the new cells
# The fill goes first and comes back afterwards, with the release's filler list.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement
global_connect

# Report how far each cell moved from its pins' middle
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts [format "local_route_case: %-12s %-20s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Write the database and the nets that the ECO touched
write_db $::env(ECO_CASE_OUTPUT)
set list [open $::env(ECO_CASE_NETS) w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "local_route_case: [dict size $touched] nets to route written to $::env(ECO_CASE_NETS)"
