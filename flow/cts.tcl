# Clock trees of cxl_ll

source flow/load.tcl
load_stage $::env(CTS_INPUT)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}

# Take the SRAM clock pins and the forwarded clock off the link clock
# The tree builder puts macros on a tree of their own and clocked one SRAM 150 ps ahead of its flip-flops. Both are hung on the register tree once it is built.
set link_root [[$block findITerm u_link_clock_mux.u_clock_ao/Y] getNet]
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
puts "cts: [llength $sram_pins] SRAM clock pins and the forwarded clock taken off [$link_root getName]"

# Build the trees from the mux outputs
# The latency balancer looks for a port at the root of each tree and crashes on link_clk, whose root is the mux output, so it is left out, and the gated branches are balanced by hand below.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -balance_levels
set_propagated_clock [all_clocks]

# Legalize the tree before the hand balancing below, since legalizing stretched it by about 50 ps
detailed_placement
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
set register_pins [dict create]
foreach pin [all_registers -clock link_clk -clock_pins] {
  dict set register_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# Mean SS arrival of a list of registers
proc mean_arrival {names} {
  global register_pins
  set sum 0.0
  set count 0
  foreach name $names {
    set arrival [clock_arrival [dict get $register_pins $name] link_clk ss]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Find the gated branches and the free registers
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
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

# Candidate taps: the pins of the link clock's own tree nets, drivers and buffer inputs, with their SS arrivals and places
proc tap_list {} {
  global block
  set taps {}
  set nets [list [[$block findITerm u_link_clock_mux.u_clock_ao/Y] getNet]]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_link_clk [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match clkbuf_* [[$iterm getInst] getName]]} continue
      set arrival [clock_arrival [get_pins [$iterm getName]] link_clk ss]
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net $arrival $x $y]
    }
  }
  return $taps
}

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

# Feed a pin from the tap nearest a target arrival, through a buffer placed at the tap, and return the tap's arrival
# The buffer keeps the long wire to the pin off the tree: on an upper net it would delay every register below.
set tap_buffer_delay 20.0
set tap_count 0
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc hang {iterm target} {
  global block tap_master tap_buffer_delay
  set net [$iterm getNet]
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
  lassign [nearest_tap [expr {$target - $tap_buffer_delay}] $x $y] tap_net arrival tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  return $arrival
}

# SS arrival at an SRAM's first clock pin
proc sram_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk}} {
      return [clock_arrival [get_pins [$iterm getName]] link_clk ss]
    }
  }
}

set taps [tap_list]

# Move each clock gate up the tree, so that its registers meet the free ones
# Below its gate a gated register has a second tree of two or three levels, and came 80 to 170 ps later than a free one at SS.
set hangings {}
foreach gate $gates {
  lassign $gate inst names
  set clock_pin [$inst findITerm CLK]
  set before [format %.1f [mean_arrival $names]]
  set target [expr {[clock_arrival [get_pins [$clock_pin getName]] link_clk ss] - ($before - $free_mean)}]
  lappend hangings [list $clock_pin [list mean_arrival $names] $free_mean $target $before]
}

# Hang each SRAM on the register tree by a buffer of its own, about 40 ps ahead of the flip-flops
# Every SRAM input needs 50 ps of hold, and the lead covers it without hold buffers on some 2,000 inputs.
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
    set wanted [expr {$free_mean - $sram_lead}]
    lappend hangings [list [$buffer findITerm A] [list sram_arrival $inst] $wanted [expr {$wanted - $sram_buffer_delay}] ""]
  }
  $iterm connect [dict get $buffers $inst]
}
set placed {}
foreach hanging $hangings {
  lassign $hanging iterm measure wanted target
  lappend placed [lreplace $hanging 3 3 [hang $iterm $target]]
}
global_connect
estimate_parasitics -placement

# Correct each tap once by the error that the wires and buffers left
set errors {}
foreach hanging $placed {
  lassign $hanging iterm measure wanted tap_arrival
  lappend errors [expr {[{*}$measure] - $wanted}]
}
foreach hanging $placed error $errors {
  lassign $hanging iterm measure wanted tap_arrival
  if {abs($error) > 10.0} {
    hang $iterm [expr {$tap_arrival + $tap_buffer_delay - $error}]
  }
}
estimate_parasitics -placement

lappend lines "Clock gates and SRAM buffers hung on the link clock tree (SS arrivals in ps)"
lappend lines [format "%-48s %10s %10s %10s" pin wanted before after]
foreach hanging $placed {
  lassign $hanging iterm measure wanted tap_arrival before
  lappend lines [format "%-48s %10.1f %10s %10.1f" [$iterm getName] $wanted $before [{*}$measure]]
}
lappend lines [format "Free registers at %.1f ps before and %.1f ps after, all registers at %.1f ps" \
  $free_mean [mean_arrival $free] [mean_arrival [dict keys $register_pins]]]

# Drive the forwarded clock from the root, so that its lead over the registers is the largest the tree allows
$forward_pin connect $link_root

# Legalize the buffers added for the gates and SRAMs
detailed_placement
estimate_parasitics -placement
set tree_runtime [expr {[clock seconds] - $start}]
puts "cts: trees built in $tree_runtime s"

# Read the constraints again against the built tree
read_built_constraints
estimate_parasitics -placement
lappend lines [timing_summary "After the tree"]

# Repair setup at SS and hold at FF, with both corners loaded
set count_before [llength [$block getInsts]]
repair_timing -setup -verbose
set count_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $count_setup}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set runtime [expr {[clock seconds] - $start}]
lappend lines [timing_summary "After repair"]
lappend lines "Setup repair changed the cell count by [expr {$count_setup - $count_before}], hold repair added $hold_buffers hold buffers"

write_db $::env(FLOW_DIR)/4_cts.odb.part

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

file rename -force $::env(FLOW_DIR)/4_cts.odb.part $::env(FLOW_DIR)/4_cts.odb
