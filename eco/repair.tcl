# Timing repair of one mode on extracted wires

source flow/load.tcl
source flow/eco_edit.tcl
source flow/leaf_split.tcl
load_stage $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set mode $::env(REPAIR_MODE)
set checking [expr {[info exists ::env(REPAIR_CHECK)] && $::env(REPAIR_CHECK) eq "1"}]
set start [clock seconds]
set lines {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {line} {
  global lines
  lappend lines $line
  puts "repair: $line"
}

proc write_report {} {
  global lines
  set report [open $::env(REPAIR_REPORT) a]
  puts $report [join $lines \n]
  close $report
}

set setup_margin [setting REPAIR_SETUP_MARGIN 0]
set hold_margin [setting REPAIR_HOLD_MARGIN 0]

# Hang a register that sits straight on an upper net of the link clock tree, far from its driver, on the nearest leaf
# On route-4, u_tx.u_packer.t1_beat[112]_reg hung on clknet_6_15 about 90 um from its BUFx12, and sign-off read 74.9 ps
# of clock slew at TT on its pin (limit 60 ps). The move comes ahead of the parasitics, since an edit of the database
# after them leaves the estimate inconsistent and repair_timing then stops (EST-0104).
# Input pins over their slew limit in the timer's check, by net: a dict of net name to pin names (database names)
proc slow_load_pins {} {
  set file [file join [file dirname $::env(REPAIR_REPORT)] slew_violators_$::mode.txt]
  report_check_types -max_slew -violators -digits 1 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # The report writes bus brackets bare, and the database and the pin search need them escaped
    if {![string match {*\\\[*} $name]} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
      error "repair: slew violator $name is not an instance pin"
    }
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    dict lappend nets [[$iterm getNet] getName] $name
  }
  return $nets
}

# Feed the far loads of a net whose input pins stay over their slew limit after repair_design from a buffer of their
# own, placed at their centre, for up to rounds rounds
# In release 1.2's fourth run, net9464 (a BUFx16f driving 74 AO22 pins over 50 um along the north edge, 19 fF of wire) read up to
# 324 ps of slew at SS on its 14 farthest pins (limit 320 ps) while its driver's pin read 26 ps, and repair_design,
# which judges the driver's pin, left it. The far loads are every load at least three quarters as far from the driver
# as the nearest violating pin, so that the loads just inside the limit, which the route may still push over it, go
# with them.
proc split_slow_loads {block rounds} {
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set slow [slow_load_pins]
    if {![dict size $slow]} {
      return
    }
    dict for {net_name names} $slow {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        say "Slow loads of $net_name: no driver found, left for the check"
        continue
      }
      lassign [$driver getAvgXY] ok driver_x driver_y
      set nearest_slow ""
      foreach name $names {
        set iterm [$block findITerm $name]
        set d [leaf_split::distance $iterm $driver_x $driver_y]
        if {$nearest_slow eq "" || $d < $nearest_slow} {
          set nearest_slow $d
        }
      }
      set far {}
      set loads 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr loads
        if {[leaf_split::distance $iterm $driver_x $driver_y] < 0.75 * $nearest_slow} continue
        lassign [$iterm getAvgXY] ok x y
        lappend far [$iterm getName]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {[llength $far] == $loads} {
        say "Slow loads of $net_name: every load is far, left for the check"
        continue
      }
      set x [expr {double($sum_x) / [llength $far] / $dbu}]
      set y [expr {double($sum_y) / [llength $far] / $dbu}]
      set buffer_name "load_split_[incr ::load_splits]"
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $far] -location [list $x $y] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
      # The command may add a number to the names that it is given: name the buffer that now drives the first far load
      set buffer_name [[[[[$block findITerm [lindex $far 0]] getNet] getFirstOutput] getInst] getName]
      say [format "Round %d: %d of %d loads of %s (%d over the slew limit, the nearest %.1f um from the driver) fed from %s at (%.1f, %.1f) um, a BUFx6f" \
        $round [llength $far] $loads $net_name [llength $names] [expr {$nearest_slow / double($dbu)}] $buffer_name $x $y]
    }
  }
  set left [dict size [slow_load_pins]]
  if {$left} {
    say "Slow loads remain on $left nets after $rounds rounds of splits"
  }
}
set ::load_splits 0

set clock_nets {}
set reach [setting REPAIR_CLOCK_REACH ""]
if {$reach ne "" && !$checking} {
  set moved [hang_far_clock_pins $block $reach]
  lappend clock_nets {*}[dict get $moved nets]
  foreach line [dict get $moved lines] {
    say $line
  }
}

# Estimate every net from the placement, then read the extraction over it
# A net that the repair changes then keeps a placement estimate until it is routed, since the database holds no
# global route of it.
estimate_parasitics -placement
proc read_extraction {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(REPAIR_SPEF)
  }
}

# Read the mode's constraints, and the extraction again, since the constraints' loads are read after it
read_extraction
if {$mode eq "func"} {
  read_built_constraints
  set labels {"Routed, extracted" "After the ECO, extracted"}
} elseif {$mode eq "shift"} {
  # Leave scan_en free, as the flow constraints do: an ICG whose SE is held at 1 passes no edge in OpenSTA, so the
  # registers behind clock gates would be left untimed.
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set labels {"Shift mode, routed" "Shift mode, after the ECO, extracted"}
} else {
  error "repair: REPAIR_MODE is '$mode', not func or shift"
}
read_extraction

# Count the endpoints under a margin at one corner
proc under_margin {corner side margin} {
  llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
}

# Time the mode and return the worst setup at SS and hold at SS and FF, with the endpoints under the margins
proc time_mode {label} {
  global setup_margin hold_margin
  say [timing_summary $label]
  lassign [corner_slack ss min] hold_ss total count
  say [format "%s: hold at SS WNS %.1f ps, TNS %.1f ps, %d endpoints" $label $hold_ss $total $count]
  set setup_ss [lindex [corner_slack ss max] 0]
  set hold_ff [lindex [corner_slack ff min] 0]
  set under [list [under_margin ss max $setup_margin] [under_margin ss min $hold_margin] [under_margin ff min $hold_margin]]
  say [format "%s: %d endpoints under the setup margin of %g ps at SS, %d and %d under the hold margin of %g ps at SS and FF" \
    $label [lindex $under 0] $setup_margin {*}[lrange $under 1 2] $hold_margin]
  list $setup_ss $hold_ss $hold_ff {*}$under
}

# Check the routed result: time it, report the router's and the antenna check's figures, and stop on a miss
if {$checking} {
  lassign [time_mode [lindex $labels 1]] setup_ss hold_ss hold_ff
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $::env(REPAIR_PATHS)_setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $::env(REPAIR_PATHS)_hold.txt
  set failures {}
  if {[info exists ::env(REPAIR_MARKERS)]} {
    set antenna_nets [check_antennas -report_file $::env(REPAIR_PATHS)_antennas.txt]
    say "Router markers after the ECO route: $::env(REPAIR_MARKERS), antenna violations: $antenna_nets nets"
    if {$::env(REPAIR_MARKERS) != 0} {
      lappend failures "$::env(REPAIR_MARKERS) router markers remain"
    }
  }
  # Slew and capacitance at both corners, which sign-off limits as well
  # In release 1.2's first run, nine hold cells of stage 5_3 reached 412 ps of slew at SS on nets that the stage had
  # estimated without parasitics, and sign-off failed them (limit 320 ps).
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  say "Slew violations $slew_count, capacitance violations $cap_count"
  if {[setting REPAIR_ELECTRICAL 1] eq "1"} {
    if {$slew_count > 0} {
      lappend failures "$slew_count slew violations remain"
    }
    if {$cap_count > 0} {
      lappend failures "$cap_count capacitance violations remain"
    }
  }
  if {[setting REPAIR_MET 1] eq "1"} {
    foreach {name slack} [list "setup at SS" $setup_ss "hold at SS" $hold_ss "hold at FF" $hold_ff] {
      if {$slack < 0} {
        lappend failures [format "%s misses by %.1f ps" $name [expr {-$slack}]]
      }
    }
  } else {
    say "Timing of the $mode mode is reported here and left to sign-off"
  }
  write_report
  if {[llength $failures]} {
    error "repair: the $mode mode fails on the extracted wires: [join $failures {, }]"
  }
  exit 0
}

lassign [time_mode [lindex $labels 0]] setup_ss hold_ss hold_ff setup_count hold_ss_count hold_ff_count
set before [cell_snapshot $block]

# Repair setup, then slew and capacitance, then hold under the margins
# The global router's incremental mode stays open around the repair. On a database with a global route and without
# it, the router's callback crashed on the first cell that setup repair swapped (signal 11 in addDirtyNet). Setup
# repair comes first: after repair_design's buffers, it stopped at its first move with GRT-0703 (no segment of the
# routing connects to the pin position) on f3d357f's stage 5_4 database.
global_route -start_incremental
if {$setup_count > 0} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}

# Hang a register far from its leaf buffer on a nearer leaf of the same clock net, after setup repair
# Any edit ahead of repair_timing in this session made it stop with GRT-0703; moved after every repair, the registers'
# new arrivals left hold at FF at -10.6 ps on their neighbours. Hold repair below sees them. The moved pins' nets lose
# their wires and global routes and are routed with the rest.
set leaf_reach [setting REPAIR_LEAF_REACH ""]
set leaf_moves 0
if {$leaf_reach ne ""} {
  set moved [leaf_split::hang_far $block $leaf_reach]
  foreach net [dict get $moved nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  lappend clock_nets {*}[dict get $moved nets]
  set leaf_moves [llength [dict get $moved lines]]
  foreach line [dict get $moved lines] {
    say $line
  }
}

# Setup repair leaves the estimate on the global route, from which repair_design then failed to build a scan enable
# net's tree (RSZ-0074, a route to 1 of its 25 pins): estimate from the placement and read the extraction again
if {$setup_count > 0 || $leaf_moves > 0} {
  estimate_parasitics -placement
  read_extraction
}
set design_margin [setting REPAIR_DESIGN_MARGIN ""]
if {$design_margin ne ""} {
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  split_slow_loads $block 3
}
if {$hold_ss_count + $hold_ff_count > 0} {
  repair_hold $hold_margin
}

legalize_changed $block $before
check_placement
global_route -end_incremental


# List the nets whose pins were added, resized or moved, with the moved clock pins' nets
set changes [cell_changes $block $before]
set nets [dict get $changes nets]
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
foreach name [dict get $changes added] {
  puts "repair: added $name ([[[$block findInst $name] getMaster] getName])"
}
foreach name [dict get $changes changed] {
  set inst [$block findInst $name]
  puts "repair: changed $name from [dict get $before $name] to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
if {![dict size $nets]} {
  say "No cell added or changed in the $mode mode; nothing to route"
  say "Runtime of the $mode mode's repair: [expr {[clock seconds] - $start}] s"
  write_report
  exit 0
}

# Drop the wires of a net left with fewer than two pins, which has nothing to route
set routed {}
set dangling 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr dangling
    continue
  }
  lappend routed $name
}
say [format "Repair added %d cells, changed %d and removed %d in the %s mode; %d nets lose their wires" \
  [llength [dict get $changes added]] [llength [dict get $changes changed]] [dict get $changes removed] $mode [dict size $nets]]
if {$dangling} {
  say "$dangling of them keep fewer than two pins and are left unrouted"
}
time_mode "Repaired, estimated wires on the changed nets"

# Write the database and the nets to route
set list [open $::env(REPAIR_NETS) a]
puts $list [join $routed \n]
close $list
write_db $::env(REPAIR_OUTPUT).part
file rename -force $::env(REPAIR_OUTPUT).part $::env(REPAIR_OUTPUT)
say "Runtime of the $mode mode's repair: [expr {[clock seconds] - $start}] s"
write_report
