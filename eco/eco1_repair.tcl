# ECO 1: timing on the extracted wires of the locally routed database, and repair of what misses
#
# One session times one mode at SS and FF with the release's constraints on the extraction of the routed wires. Where
# an endpoint's slack is under the margin, it repairs as the release's own ECO stage does (flow/eco.tcl): resize and
# buffer, legalize only the new and changed cells with every other cell locked, and list the nets whose pins changed,
# which the local route then routes. A check session (ECO1_REPAIR_CHECK=1) times only and fails on any miss.
#
#   ECO1_REPAIR_MODE    func or shift
#   ECO1_REPAIR_INPUT   routed database, without fill
#   ECO1_REPAIR_SPEF    extraction of that database
#   ECO1_REPAIR_OUTPUT  database written when a cell was added or changed
#   ECO1_REPAIR_NETS    file that takes the names of the nets whose pins changed, one a line (appended)
#   ECO1_REPAIR_REPORT  file that takes the report lines (appended)
#   ECO1_REPAIR_SETUP_MARGIN, ECO1_REPAIR_HOLD_MARGIN  slack in ps under which an endpoint is repaired (0 by default)

source flow/load.tcl
load_stage $::env(ECO1_REPAIR_INPUT)
set block [ord::get_db_block]
set mode $::env(ECO1_REPAIR_MODE)
set checking [expr {[info exists ::env(ECO1_REPAIR_CHECK)] && $::env(ECO1_REPAIR_CHECK) eq "1"}]
set setup_margin [expr {[info exists ::env(ECO1_REPAIR_SETUP_MARGIN)] ? $::env(ECO1_REPAIR_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO1_REPAIR_HOLD_MARGIN)] ? $::env(ECO1_REPAIR_HOLD_MARGIN) : 0}]
set start [clock seconds]
set lines {}

proc say {line} {
  global lines
  lappend lines $line
  puts "eco1_repair: $line"
}

# The wires that a repair changes are estimated from the placement, and every other net keeps its extraction
# The database holds no global route, so the estimate of a changed net cannot come from one. The placement estimate
# is made first for every net and the extraction read over it.
estimate_parasitics -placement

# The constraints' loads are read after the parasitics, so the parasitics are read again (as in flow/eco.tcl)
proc read_extraction {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO1_REPAIR_SPEF)
  }
}
read_extraction
if {$mode eq "func"} {
  read_built_constraints
} elseif {$mode eq "shift"} {
  # As flow/eco_shift.tcl: scan_en stays free, so that the registers behind clock gates are timed too
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
} else {
  error "eco1_repair: ECO1_REPAIR_MODE is '$mode', not func or shift"
}
read_extraction

# Worst slack and the endpoints under a margin, at one corner, in ps (the libraries' time unit)
proc under_margin {corner side margin} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set worst 1e9
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  list $worst [llength $ends]
}

proc time_mode {label} {
  global mode setup_margin hold_margin
  set result [dict create]
  foreach {corner side margin name} [list ss max $setup_margin setup ss min $hold_margin hold ff min $hold_margin hold] {
    lassign [under_margin $corner $side $margin] worst count
    dict set result $name,$corner [list $worst $count]
    say [format "%s, %s mode: %s at %s WNS %.1f ps, %d endpoints under %g ps" $label $mode $name [string toupper $corner] \
      $worst $count $margin]
  }
  return $result
}

set before_timing [time_mode "Extracted"]
set setup_count [lindex [dict get $before_timing setup,ss] 1]
set hold_count [expr {[lindex [dict get $before_timing hold,ss] 1] + [lindex [dict get $before_timing hold,ff] 1]}]

if {$checking} {
  set misses 0
  dict for {key value} $before_timing {
    if {[lindex $value 0] < 0} {
      incr misses
    }
  }
  set report [open $::env(ECO1_REPAIR_REPORT) a]
  puts $report [join $lines \n]
  close $report
  if {$misses} {
    error "eco1_repair: $misses of the $mode mode's checks miss on the extracted wires"
  }
  exit 0
}

if {$setup_count == 0 && $hold_count == 0} {
  say "No endpoint of the $mode mode is under its margin; nothing is repaired"
  set report [open $::env(ECO1_REPAIR_REPORT) a]
  puts $report [join $lines \n]
  close $report
  exit 0
}

# Note every cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {$setup_count > 0} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$hold_count > 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize only the new and resized cells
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
check_placement

# The nets whose pins were added, resized or moved are routed again; a changed cell is listed with its change
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
    say "Added $name ([lindex $now 0])"
  } elseif {[dict get $before $name] ne $now} {
    incr changed
    say "Changed $name from [dict get $before $name] to $now"
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
say "Repair of the $mode mode added $added cells, changed $changed and removed $removed; [dict size $touched] nets to route"
time_mode "Repaired, estimated wires on the changed nets"

set nets [open $::env(ECO1_REPAIR_NETS) a]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets
write_db $::env(ECO1_REPAIR_OUTPUT).part
file rename -force $::env(ECO1_REPAIR_OUTPUT).part $::env(ECO1_REPAIR_OUTPUT)
say "Runtime [expr {[clock seconds] - $start}] s"
set report [open $::env(ECO1_REPAIR_REPORT) a]
puts $report [join $lines \n]
close $report
