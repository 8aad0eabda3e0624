# Clock trees of cxl_ll

source flow/load.tcl
load_stage $::env(CTS_INPUT)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}

# Repair slew, capacitance and fanout of the stitched design
# The chains are stitched after placement's last repair, and their scan-out buffers drove long wires.
estimate_parasitics -placement
set count_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10

# Drive test_mode from a strong buffer
# test_mode is held by case analysis in both modes, and its BUFx2 port buffer reached the link clock mux with 331 ps
# of slew on route-3's sign-off (limit 320 ps): the repair above left it as it was.
set test_mode_net [[$block findBTerm test_mode] getNet]
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach iterm [$test_mode_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_buffer
    puts "cts: [$inst getName] on test_mode is now [$strong_buffer getName]"
  }
}
detailed_placement
lappend lines "Design repair on the stitched design added [expr {[llength [$block getInsts]] - $count_before}] cells"

# Find the registers on channel port paths
set link_root [[$block findITerm u_link_clock_mux.u_clock_ao/Y] getNet]
set port_inputs [get_ports -filter "direction == input" {cache_* mem_* io_*}]
set port_outputs [get_ports -filter "direction == output" {cache_* mem_* io_*}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match {*DF*} [[$inst getMaster] getName]]} continue
  dict set port_registers $inst 1
}

# Group them by clock gate, with the free ones on the link clock root
set port_groups [dict create]
dict for {inst unused} $port_registers {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq $link_root} {
    dict lappend port_groups free $clock_pin
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]] && [[$driver findITerm CLK] getNet] eq $link_root} {
    dict lappend port_groups $driver $clock_pin
  }
}

# Split a group into clusters of nearby registers, halving along the longer side
# A cluster is also split while it spans more than span_limit um (width plus height): one of route-2 spanned 155 by 103 um.
proc split_cluster {pins limit span_limit} {
  set placed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend placed [list $pin $x $y]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] < 2 || [llength $pins] <= $limit && ($width + $height) <= $span_limit * $dbu} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  concat [split_cluster $first $limit $span_limit] [split_cluster $second $limit $span_limit]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Give every cluster of port registers a driver of its own: a copy of its clock gate, or a buffer for free registers
# Under one gate the port registers spread over up to 170 um of the north band, and the tree below the gate
# came out of routing 83 ps late at the far end. A gate copy per cluster puts every port register one
# cell below a tap, at the same depth as the free ones.
set cluster_limit 20
set cluster_span 30
set cluster_drivers {}
# A cluster of more than gate_split registers gets the stronger gate: at 16 registers an ICGx3 gave 60.3 ps of slew
# at TT on route-3's sign-off, against the clock slew limit of 60 ps.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set strong_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_split 10
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set removed_gates 0
dict for {group pins} $port_groups {
  set index 0
  foreach cluster [split_cluster $pins $cluster_limit $cluster_span] {
    lassign [centroid $cluster] x y
    if {$group eq "free"} {
      set name "port_clkbuf_[llength $cluster_drivers]"
      set driver [odb::dbInst_create $block $buffer_master $name]
      set input [$driver findITerm A]
      set output [$driver findITerm Y]
    } else {
      set name "[$group getName]_port[incr index]"
      set master [expr {[llength $cluster] > $gate_split ? $strong_gate_master : $gate_master}]
      set driver [odb::dbInst_create $block $master $name]
      foreach pin_name {ENA SE} {
        [$driver findITerm $pin_name] connect [[$group findITerm $pin_name] getNet]
      }
      set input [$driver findITerm CLK]
      set output [$driver findITerm GCLK]
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $output connect $net
    foreach pin $cluster {
      $pin disconnect
      $pin connect $net
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend cluster_drivers [list $input [lmap pin $cluster {[$pin getInst] getName}]]
  }

  # Remove a gate that has no register left
  if {$group ne "free"} {
    set gated_net [[$group findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] == 1} {
      odb::dbInst_destroy $group
      odb::dbNet_destroy $gated_net
      incr removed_gates
    }
  }
}
set port_count [tcl::mathop::+ {*}[lmap item $cluster_drivers {llength [lindex $item 1]}]]
lappend lines "Port registers: $port_count in [llength $cluster_drivers] clusters of at most $cluster_limit registers and $cluster_span um, $removed_gates clock gates replaced by copies"
puts [lindex $lines end]

# Take the SRAM clock pins, the forwarded clock and the port clusters off the link clock
# The tree builder puts macros on a tree of their own and clocked one SRAM 150 ps ahead of its flip-flops.
# All of them are hung on the register tree once it is built.
set sram_pins {}
set forward_pin [$block findITerm u_link_clock_out.u_clock_buf/A]
foreach iterm [$link_root getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $sram_pins [list $forward_pin]] {
  $iterm disconnect
}
foreach item $cluster_drivers {
  set input [lindex $item 0]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
}
global_connect
detailed_placement
puts "cts: [llength $sram_pins] SRAM clock pins, the forwarded clock and [llength $cluster_drivers] port clusters taken off [$link_root getName]"

# Build the trees from the mux outputs
# The latency balancer looks for a port at the root of each tree and crashes on link_clk, whose root is the mux output, so it is left out, and the gated branches are balanced by hand below.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -balance_levels {*}$::env(CTS_EXTRA_ARGS)

# Legalize the tree before the hand balancing below, since legalizing stretched it by about 50 ps
detailed_placement

# Time the tree as the later stages will, with the constraints read against the built tree
read_built_constraints
estimate_parasitics -placement

# Split leaf nets whose far registers see a slow clock edge on the placement estimate (see flow/leaf_split.tcl)
source flow/leaf_split.tcl
set split [leaf_split::split_slow $block $::env(CTS_LEAF_SLEW) $::env(CTS_LEAF_REACH) $::env(CTS_LEAF_COPY_FROM) \
  $::env(CTS_LEAF_ROUNDS)]
puts [join [dict get $split lines] \n]
lappend lines "Leaf nets split on the estimated clock slew at their registers" {*}[dict get $split lines] ""
estimate_parasitics -placement

# Collect the registers below a clock net, through the tree's buffers
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]]} {
      set found [concat $found [tree_registers [[$inst findITerm Y] getNet]]]
    } elseif {[string match {*DF*} $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Index the registers' clock pins by instance
proc index_registers {} {
  set ::register_pins [dict create]
  foreach pin [all_registers -clock link_clk -clock_pins] {
    dict set ::register_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
}
index_registers

# Mean SS arrival of a list of registers
proc mean_arrival {names} {
  global register_pins
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $register_pins $name]} continue
    set arrival [clock_arrival [dict get $register_pins $name] link_clk ss]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Find the gated branches that the tree builder made, and the free registers
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set names [tree_registers [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst $names]
    set gated [concat $gated $names]
  }
}
set gated_set [dict create]
foreach name $gated {
  dict set gated_set $name 1
}
set free {}
dict for {name pin} $register_pins {
  if {![dict exists $gated_set $name]} {
    lappend free $name
  }
}
set free_mean [mean_arrival $free]
puts [format "cts: %d free registers at %.1f ps, %d behind %d clock gates" [llength $free] $free_mean [llength $gated] [llength $gates]]

# Choose the tap whose arrival is nearest a target, favouring near ones
proc nearest_tap {target x y} {
  global block taps
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# Choose a tap no later than a target, near and not much earlier
# Each ps early costs one delay buffer's worth of trimming later, and each um of distance adds wire to the tap buffer's net.
proc early_tap {target x y} {
  global block taps
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival eq "" || $arrival > $target} continue
    set cost [expr {($target - $arrival) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    return [nearest_tap $target $x $y]
  }
  return $best
}

# Feed a pin from the tap nearest a target arrival, through a buffer placed at the tap, and return the tap's arrival
# The buffer keeps the long wire to the pin off the tree: on an upper net it would delay every register below.
set tap_buffer_delay 20.0
set tap_count 0
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc hang {iterm target {chooser nearest_tap}} {
  global block tap_master tap_buffer_delay forward_pin
  set net [$iterm getNet]
  if {$net ne "NULL" && [string match tap_repeat_* [$net getName]]} {
    # The repeater goes as a delay buffer does, and the pin is back on its tap buffer's net
    remove_trim $iterm
    set net [$iterm getNet]
  }
  if {$net ne "NULL" && [string match tap_clkbuf_* [$net getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
  } else {
    set name "tap_clkbuf_[incr ::tap_count]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lassign [$iterm getAvgXY] ok x y
  lassign [$chooser [expr {$target - $tap_buffer_delay}] $x $y] tap_net arrival tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  if {$iterm ne $forward_pin} {
    repeat_far $buffer
  }
  return $arrival
}

# Feed a tap buffer's far pin through a second buffer halfway along
# A tap buffer sits at its tap and drives the wire to its pin, so a far pin's slew is set by that wire's resistance: in
# power-3, two SRAM clock taps 202 and 210 um long read 348 and 366 ps at SS (limit 320 ps) where the buffer's own
# output read 147 ps, and a wide non-default rule on such nets left Rect Only markers on M4 and M5 that detailed
# routing did not clear. The forwarded clock's wrapper is left out: its own step moves the buffer at its tap.
set tap_repeat_length 150.0
set repeat_count 0
proc repeat_far {buffer} {
  global block tap_master tap_repeat_length
  set dbu [$block getDbUnitsPerMicron]
  set output [$buffer findITerm Y]
  set net [$output getNet]
  lassign [$output getAvgXY] ok x0 y0
  set far 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $far} {
      set far $distance
      set x1 $x
      set y1 $y
    }
  }
  if {$far <= $tap_repeat_length} return
  set name "tap_repeat_[incr ::repeat_count]"
  set repeat [odb::dbInst_create $block $tap_master $name]
  set repeat_net [odb::dbNet_create $block ${name}_net]
  $repeat_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $repeat_net
  }
  [$repeat findITerm A] connect $net
  [$repeat findITerm Y] connect $repeat_net
  lassign [halfway $x0 $y0 $x1 $y1] x y
  $repeat setLocation $x $y
  $repeat setPlacementStatus PLACED
}

# A point as far by wire from both ends, outside the macros if one can be
# Every point on the diagonal through the box of the two ends halfway between them qualifies. Its centre is tried first
# and then points further along it: where the centre fell on an SRAM, legalizing the buffer moved it up to 40 um.
proc halfway {x0 y0 x1 y1} {
  global block
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set half [expr {($dx + $dy) / 2}]
  set low [expr {max(0, $half - $dy)}]
  set high [expr {min($dx, $half)}]
  set centre [expr {($low + $high) / 2}]
  set best ""
  for {set step 0} {$step <= 20} {incr step} {
    foreach sign {1 -1} {
      set a [expr {$centre + $sign * $step * ($high - $low) / 40}]
      set x [expr {$x0 + $sx * $a}]
      set y [expr {$y0 + $sy * ($half - $a)}]
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $x $y]
      }
    }
  }
  return [list [expr {$x0 + $sx * $centre}] [expr {$y0 + $sy * ($half - $centre)}]]
}

# The tap buffer that feeds a pin, behind its repeater if it has one
proc tap_buffer_of {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match tap_repeat_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# SS arrival at an SRAM's first clock pin
proc sram_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk}} {
      return [clock_arrival [get_pins [$iterm getName]] link_clk ss]
    }
  }
}

# SS arrival of the forwarded clock at its port, where the generated clock link_clk_out starts
proc forward_arrival {} {
  clock_arrival [sta::get_port_pin [get_ports link_clk_out]] link_clk_out ss
}

set taps [tap_list]

# Move each remaining clock gate up the tree, so that its registers meet the free ones
# Below its gate a gated register has a second tree of two or three levels, and came 80 to 170 ps later than a free one at SS.
set hangings {}
foreach gate $gates {
  lassign $gate inst names
  set clock_pin [$inst findITerm CLK]
  set arrival [clock_arrival [get_pins [$clock_pin getName]] link_clk ss]
  if {$arrival eq "" || ![llength $names]} {
    puts "cts: clock gate [$inst getName] has no link_clk arrival or no registers, left in place"
    continue
  }
  set before [format %.1f [mean_arrival $names]]
  set target [expr {$arrival - ($before - $free_mean)}]
  lappend hangings [list $clock_pin [list mean_arrival $names] 0.0 $target $before]
}

# Hang each port cluster 10 ps ahead of the free registers, on a near tap that is early, and make up the rest with delay buffers
# The port budgets allow port registers from 20 ps ahead of the mean to the mean, and the middle of that window leaves room for routing.
# Re-hung on the nearest tap in every pass, the clusters did not settle, since each new tap brought a new wire to the
# cluster: they came 50 ps ahead to 45 ps behind their target (route-2). Here a cluster keeps its tap, at least port_early ps
# early, and delay buffers at its driver's input, which leave the tap's wire as it is, take up the difference.
set port_offset -10.0
set port_gate_delay 45.0
set port_buffer_delay 25.0
set port_early 20.0
set trim_step 16.0
set trim_tolerance 6.0
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trim_count 0
set port_hangings {}
foreach item $cluster_drivers {
  lassign $item input names
  set delay [expr {[string match ICG* [[[$input getInst] getMaster] getName]] ? $port_gate_delay : $port_buffer_delay}]
  lappend port_hangings [list $input [list mean_arrival $names] $port_offset [expr {$free_mean + $port_offset - $delay}] 0]
}

# Put a delay buffer ahead of a cluster driver's input, or take the last one away
proc add_trim {input} {
  global block trim_master trim_count
  set upper [$input getNet]
  lassign [$input getAvgXY] ok x y
  set name "port_trim_[incr trim_count]"
  set buffer [odb::dbInst_create $block $trim_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
proc remove_trim {input} {
  set net [$input getNet]
  set buffer [[$net getFirstOutput] getInst]
  set upper [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $upper
}

# Hang each SRAM on the register tree by a buffer of its own, about 40 ps ahead of the flip-flops
# Every SRAM input needs 50 ps of hold, and the lead covers it without hold buffers on some 2,000 inputs. The SRAM
# buffers take early taps and delay buffers as the port clusters do: on the nearest tap alone three replay banks came
# out 10 to 14 ps ahead instead of 40 (hold-1), and their write data took 691 hold buffers.
set sram_lead 40.0
set sram_buffer_delay 30.0
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffers [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  if {![dict exists $buffers $inst]} {
    set name "sram_clkbuf_[dict size $buffers]"
    set buffer [odb::dbInst_create $block $sram_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set buffers $inst $net
    lappend port_hangings [list [$buffer findITerm A] [list sram_arrival $inst] [expr {-$sram_lead}] [expr {$free_mean - $sram_lead - $sram_buffer_delay}] 0]
  }
  $iterm connect [dict get $buffers $inst]
}

# Hang the forwarded clock at its stated lead over the mean register arrival
set forward_lead $::env(LINK_CLK_OUT_LEAD_PS)
set forward_delay 35.0
lappend hangings [list $forward_pin forward_arrival [expr {-$forward_lead}] [expr {$free_mean - $forward_lead - $forward_delay}] ""]

set placed {}
foreach hanging $hangings {
  lassign $hanging iterm measure wanted target
  lappend placed [lreplace $hanging 3 3 [hang $iterm $target]]
}
set port_placed {}
foreach hanging $port_hangings {
  lassign $hanging input measure offset target
  lappend port_placed [lreplace $hanging 3 3 [hang $input [expr {$target - $port_early}] early_tap]]
}
global_connect
estimate_parasitics -placement
index_registers

# Set each replay SRAM's lead from its own write and read slack at SS
# Its write data and controls come from the beat multiplexer and its read data goes to the transmit select, so moving
# its clock trades one against the other. The lead stays between 20 and 60 ps, to keep the inputs' hold.
set lead_lines {}
set sram_wanted [dict create]
set mean [mean_arrival [dict keys $register_pins]]
foreach hanging $port_placed {
  lassign $hanging iterm measure wanted tap_arrival
  if {[lindex $measure 0] ne "sram_arrival"} continue
  set inst [lindex $measure 1]
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  # Read each slack before the next search, which frees the path ends of the last
  set write_paths [find_timing_paths -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -path_delay max -scenes ss -group_path_count 1]
  if {![llength $write_paths]} continue
  set write_slack [get_property [lindex $write_paths 0] slack]
  set read_paths [find_timing_paths -from [get_pins -of_objects [get_cells $name] -filter "name == clk"] -path_delay max -scenes ss -group_path_count 1]
  if {![llength $read_paths]} continue
  set read_slack [get_property [lindex $read_paths 0] slack]
  set arrival [{*}$measure]
  set lead [expr {$mean - $arrival - ($read_slack - $write_slack) / 2.0}]
  set lead [expr {min(60.0, max(20.0, $lead))}]
  dict set sram_wanted $iterm [expr {-$lead}]
  lappend lead_lines [format "%-48s %8.1f %8.1f %8.1f" $name $write_slack $read_slack $lead]
}
set port_placed [lmap hanging $port_placed {
  set iterm [lindex $hanging 0]
  expr {[dict exists $sram_wanted $iterm] ? [lreplace $hanging 2 2 [dict get $sram_wanted $iterm]] : $hanging}
}]

# Correct each tap by the error that the wires and buffers left, against the mean register arrival of the moment
# The tap buffers load the tree, which moved the mean by about 35 ps in the first pass.
# A port cluster or SRAM instead gains or loses delay buffers, and takes an earlier tap only when it is late without
# any, in the first four passes. Counts round down, so that a cluster approaches its target from one side.
# Every pass reads all arrivals first and edits afterwards, since each edit makes the next arrival query time the whole design again.
for {set pass 0} {$pass < 6} {incr pass} {
  set mean [mean_arrival [dict keys $register_pins]]
  set port_errors {}
  set port_taps {}
  foreach hanging $port_placed {
    lassign $hanging input measure offset tap_arrival trims
    lappend port_errors [expr {[{*}$measure] - $mean - $offset}]
    if {$trims == 0} {
      set buffer [tap_buffer_of $input]
      lappend port_taps [clock_arrival [get_pins [[$buffer findITerm A] getName]] link_clk ss]
    } else {
      lappend port_taps $tap_arrival
    }
  }
  set errors {}
  set placed [lmap hanging $placed {
    lassign $hanging iterm measure offset tap_arrival
    lappend errors [expr {[{*}$measure] - $mean - $offset}]
    set buffer [tap_buffer_of $iterm]
    lreplace $hanging 3 3 [clock_arrival [get_pins [[$buffer findITerm A] getName]] link_clk ss]
  }]
  set taps [tap_list]

  set trimmed 0
  set port_placed [lmap hanging $port_placed error $port_errors tap_arrival $port_taps {
    lassign $hanging input measure offset unused trims
    if {$error < -$trim_tolerance} {
      set count [expr {min(6, max(1, int(-$error / $trim_step + 0.25)))}]
      for {set index 0} {$index < $count} {incr index} {
        add_trim $input
        incr trims
      }
      incr trimmed
    } elseif {$error > $trim_tolerance && $trims > 0} {
      set count [expr {min($trims, max(1, int($error / $trim_step + 0.25)))}]
      for {set index 0} {$index < $count} {incr index} {
        remove_trim $input
        incr trims -1
      }
      incr trimmed
    } elseif {$error > $trim_tolerance && $pass < 4} {
      hang $input [expr {$tap_arrival + $tap_buffer_delay - $error - $port_early}] early_tap
      incr trimmed
    }
    list $input $measure $offset $tap_arrival $trims
  }]
  set moved 0
  foreach hanging $placed error $errors {
    lassign $hanging iterm measure offset tap_arrival
    if {abs($error) > 3.0} {
      hang $iterm [expr {$tap_arrival + $tap_buffer_delay - $error}]
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "cts: pass %d at a mean of %.1f ps: %d port clusters and SRAMs changed, errors %.1f to %.1f ps; %d other taps moved, the worst by %.1f ps" \
    [expr {$pass + 1}] $mean $trimmed [tcl::mathfunc::min {*}$port_errors] [tcl::mathfunc::max {*}$port_errors] \
    $moved [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]]
}

estimate_parasitics -placement

lappend lines "" "Clock gates, port clusters, SRAM buffers and the forwarded clock hung on the link clock tree (SS arrivals in ps)"
set mean [mean_arrival [dict keys $register_pins]]
lappend lines [format "Mean register arrival %.1f ps" $mean]
lappend lines [format "%-56s %10s %10s %10s" pin wanted before after]
foreach hanging $placed {
  lassign $hanging iterm measure offset tap_arrival before
  lappend lines [format "%-56s %10.1f %10s %10.1f" [$iterm getName] [expr {$mean + $offset}] $before [{*}$measure]]
}
set port_errors {}
set trims 0
foreach hanging $port_placed {
  lassign $hanging input measure offset tap_arrival count
  set after [{*}$measure]
  lappend port_errors [expr {$after - $mean - $offset}]
  incr trims $count
  lappend lines [format "%-56s %10.1f %10s %10.1f" [$input getName] [expr {$mean + $offset}] "$count trims" $after]
}
lappend lines [format "Port clusters and SRAMs: %d delay buffers, cluster means and SRAMs %.1f to %.1f ps from their target" $trims \
  [tcl::mathfunc::min {*}$port_errors] [tcl::mathfunc::max {*}$port_errors]]
lappend lines "" "Replay SRAM leads set from the SRAM's own slack at SS, before repair (ps)"
lappend lines [format "%-48s %8s %8s %8s" SRAM write read lead]
lappend lines {*}$lead_lines
lappend lines [format "Free registers at %.1f ps before and %.1f ps after, all registers at %.1f ps" \
  $free_mean [mean_arrival $free] [mean_arrival [dict keys $register_pins]]]

# Legalize the buffers and gate copies added above
detailed_placement
estimate_parasitics -placement

# Farthest pin of each tap buffer and repeater, after legalizing
set repeats 0
set longest 0.0
set longest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match tap_clkbuf_* $name] && ![string match tap_repeat_* $name]} continue
  if {[string match tap_repeat_* $name]} {
    incr repeats
  }
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] ok x0 y0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $longest} {
      set longest $distance
      set longest_name $name
    }
  }
}
lappend lines [format "%d tap pins fed through a repeater halfway; the farthest pin of a tap buffer or repeater is %.1f um from %s" \
  $repeats $longest $longest_name]
puts [lindex $lines end]


set tree_runtime [expr {[clock seconds] - $start}]
puts "cts: trees built in $tree_runtime s"
lappend lines [timing_summary "After the tree"]
puts [join $lines \n]
# Order each scan chain by clock leaf net
# A scan step within one leaf net never needed a hold buffer, and about two in five steps between leaf nets did.
source flow/scan_order.tcl
set order_lines [scan_order::chains $block $::env(SCAN_CHAINS)]
puts [join $order_lines \n]
lappend lines "" {*}$order_lines
estimate_parasitics -placement

write_db $::env(FLOW_DIR)/4_cts_tree.odb
report_checks -path_delay min -scenes ff -group_path_count 2 -format end
report_checks -path_delay max -scenes ss -group_path_count 2 -format end
report_checks -path_delay min -scenes ff

# Repair setup at SS and hold at FF, with both corners loaded
set count_before [llength [$block getInsts]]
repair_timing -setup -verbose
set count_setup [llength [$block getInsts]]
if {$::env(CTS_HOLD_MARGIN) ne "none"} {
  repair_hold $::env(CTS_HOLD_MARGIN)
}
set hold_buffers [expr {[llength [$block getInsts]] - $count_setup}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set runtime [expr {[clock seconds] - $start}]
lappend lines [timing_summary "After repair"]
lappend lines "Setup repair changed the cell count by [expr {$count_setup - $count_before}], hold repair added $hold_buffers hold buffers"

write_db $::env(FLOW_DIR)/4_cts_func.odb

lappend lines {*}[clock_lines]

set report [open $report_dir/4_cts.txt w]
puts $report "Clock trees of cxl_ll: $runtime s, $tree_runtime s of them for the trees\n"
puts $report [join $lines \n]
close $report
exec cat $report_dir/4_cts.txt >@ stdout
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/4_cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/4_cts_hold.txt
report_cts -out_file $report_dir/4_cts_tree.txt
report_design_area
