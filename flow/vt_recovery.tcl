# Threshold voltage recovery on the routed design

source flow/load.tcl
load_stage $::env(VT_INPUT)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set margin $::env(VT_SETUP_MARGIN)
set start [clock seconds]
set lines {}

# Time both corners on the extracted wires
foreach corner {ss ff} {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_built_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::env(VT_SPEF)
}
lappend lines [timing_summary "Routed, extracted, before"]
lassign [corner_slack ss max] setup_before
lassign [corner_slack ff min] hold_ff_before
lassign [corner_slack ss min] hold_ss_before
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

# Mark the clock network, which keeps its cells: their delays set the skew and the forwarded clock's lead
set clock_cells [dict create]
set pending {}
lappend pending [[$block findITerm u_pcs/link_clk] getNet]
foreach port {ring_clk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(S?DF|DHL|DLL|ASYNC_DFF)} [$master getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Worst setup slack over a cell's signal pins and worst slew on its outputs, in ps
# A cell on no timed path, such as the test_mode, scan_en and reset buffers, has no slack and keeps its flavor.
proc cell_figures {inst} {
  set cells [get_cells -quiet [$inst getName]]
  if {![llength $cells]} {
    error "vt_recovery: sta finds no cell [$inst getName]"
  }
  set worst ""
  set slew 0.0
  foreach pin [get_pins -of_objects $cells] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    if {$direction eq "output"} {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  list $worst $slew
}

# Collect the LVT and SLVT cells off the clock network
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base flavor]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $base] || [dict exists $clock_cells [$inst getName]]} continue
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_R] eq "NULL"} continue
  lappend candidates [list $inst $base $name]
}
lappend lines "[llength $candidates] LVT and SLVT cells off the clock network"

# Swap cells to RVT in rounds of falling slack, and swap back those of a round on a path that fell under the margin
# A path that misses after a round holds only cells whose own slack misses too, so swapping back the round's cells
# under the margin restores every such path to its slack before the round. A cell whose output slew is above
# slew_limit keeps its flavor, since RVT's slew is about a fifth higher and the repairs leave a tenth of the limit.
set slew_limit 240.0
set swapped [dict create]
set tried [dict create]
foreach threshold [list [expr {$margin + 60}] [expr {$margin + 30}] [expr {$margin + 15}] [expr {$margin + 5}]] {
  set round {}
  foreach candidate $candidates {
    lassign $candidate inst base old
    set name [$inst getName]
    if {[dict exists $tried $name]} continue
    lassign [cell_figures $inst] slack slew
    if {$slack eq "" || $slew > $slew_limit} {
      dict set tried $name 1
      continue
    }
    if {$slack >= $threshold} {
      lappend round $candidate
    }
  }
  foreach candidate $round {
    lassign $candidate inst base old
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  set back {}
  foreach candidate $round {
    lassign $candidate inst base old
    dict set tried [$inst getName] 1
    lassign [cell_figures $inst] slack slew
    if {$slack < $margin || $slew > $slew_limit} {
      lappend back $candidate
    } else {
      dict set swapped [$inst getName] $candidate
    }
  }
  foreach candidate $back {
    lassign $candidate inst base old
    $inst swapMaster [[ord::get_db] findMaster $old]
  }
  lappend lines [format "Round at %.0f ps: %d cells swapped to RVT, %d of them back; %d swapped so far, %d s" \
    $threshold [llength $round] [llength $back] [dict size $swapped] [expr {[clock seconds] - $start}]]
  puts [lindex $lines end]
}

# Swap back the cells at the ends of hold paths that fell under their slack before, at either corner
# RVT flip-flops need up to 3 ps more hold time at FF.
set hold_back 0
foreach corner {ff ss} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
      lassign [dict get $swapped [$inst getName]] inst base old
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict unset swapped [$inst getName]
      incr hold_back
    }
  }
}
lappend lines "Swapped back $hold_back flip-flops and cells at the ends of hold misses"

# Swap back every swapped cell on a setup path under the margin, in up to five passes
# The rounds judge each cell by its own slack, but a swap also changes the load and slew that its neighbours see: on
# b94cacb's last repair database the rounds left setup at 3.9 ps against a margin of 20.
set floor [expr {min($setup_before, $margin)}]
for {set pass 0} {$pass < 5} {incr pass} {
  set setup_back 0
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        lassign [dict get $swapped [$inst getName]] inst base old
        $inst swapMaster [[ord::get_db] findMaster $old]
        dict unset swapped [$inst getName]
        incr setup_back
      }
    }
  }
  if {!$setup_back} break
  lappend lines "Swapped back $setup_back cells on setup paths under [format %.1f $floor] ps"
}

set counts [dict create]
dict for {name candidate} $swapped {
  dict incr counts [regsub {x[0-9p]+.*$} [lindex $candidate 1] {}]
}
set families [lsort -integer -decreasing -stride 2 -index 1 $counts]
lappend lines "Swapped by cell family: [join [lrange $families 0 29] { }]"
lappend lines [timing_summary "Routed, extracted, after"]
lassign [corner_slack ss min] hold_ss_after
lappend lines [format "Hold at SS: %.1f ps before, %.1f ps after" $hold_ss_before $hold_ss_after]

# Stop when the swaps cost setup below the margin or left a hold miss or a slew or capacitance violation
lassign [corner_slack ss max] setup_after
lassign [corner_slack ff min] hold_ff_after
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
lappend lines "Slew violations $slew_violations, capacitance violations $cap_violations"
if {$setup_after < min($setup_before, $margin) || $hold_ff_after < min(0.0, $hold_ff_before)
    || $hold_ss_after < min(0.0, $hold_ss_before) || $slew_violations > $slew_before || $cap_violations > $cap_before} {
  puts [join $lines \n]
  error "vt_recovery: the swaps left setup at $setup_after ps, hold at $hold_ff_after / $hold_ss_after ps, $slew_violations slew and $cap_violations capacitance violations"
}

write_db $::env(VT_OUTPUT).part
set runtime [expr {[clock seconds] - $start}]
set report [open $report_dir/5_5_vt_recovery.txt w]
puts $report "Threshold voltage recovery on the routed design of cxl_ll: $runtime s\n"
puts $report [join $lines \n]
close $report
exec cat $report_dir/5_5_vt_recovery.txt >@ stdout
file rename -force $::env(VT_OUTPUT).part $::env(VT_OUTPUT)
