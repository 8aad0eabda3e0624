# Timing of the top around the cxl_ll models, one corner

set corner $::env(CHECK_TOP_CORNER)
set out $::env(CHECK_TOP_OUT)

# Read the libraries
foreach library $::env(CHECK_TOP_CELL_LIBS) {
  read_liberty $library
}
set models [dict create]
foreach {side option} {late -max early -min} {
  set before [get_libs *]
  read_liberty $option $::env(CHECK_TOP_[string toupper $side])
  foreach library [get_libs *] {
    if {$library ni $before} {
      dict set models $side $library
    }
  }
}
puts "top_sta models [dict size $models]"

# Read netlist and parasitics
read_verilog $::env(CHECK_TOP_NETLIST)
link_design cxl_ll_top
read_spef $::env(CHECK_TOP_SPEF)

# Count unannotated loaded drivers
source [file join [file dirname [info script]] unannotated.tcl]
lassign [unannotated_drivers {}] unannotated loaded
puts "top_sta annotation $unannotated [llength $loaded] [join [lrange $loaded 0 3]]"

# Find the boundary endpoints
# A path into the block ends at the block pin, a path out of it at the flip-flop behind the pin.
set endpoints [dict create channel {} ring {}]
set clocks [dict create channel link_clk_out ring ring_clk]
set data_ports [dict create channel {} ring {}]
foreach pin [get_pins u_ll/*] {
  set port [get_property $pin lib_pin_name]
  if {[regexp {^(cache|mem|io)_(tx|rx)_(data|valid|ready)} $port]} {
    set group channel
  } elseif {[regexp {^ring_(in|out)_(data|valid)} $port]} {
    set group ring
  } else {
    continue
  }
  if {[regexp {_data\[} $port]} {
    dict lappend data_ports $group [list $port [get_property $pin direction]]
  }
  if {[get_property $pin direction] eq "input"} {
    dict lappend endpoints $group $pin
  } else {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      dict lappend endpoints $group $load
    }
  }
}

# Check the model arcs
# OpenSTA drops a timing group whose related pin is an output, so the arcs are read as the tool sees them.
dict for {side library} $models {
  set cell [$library find_liberty_cell cxl_ll]
  set arcs [dict create]
  if {$cell ne "NULL"} {
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL"} continue
      dict lappend arcs [[$arc_set to] name] "[$from name] [$arc_set role]"
    }
  }
  foreach group {channel ring} {
    set clock [dict get $clocks $group]
    set missing {}
    foreach entry [dict get $data_ports $group] {
      lassign $entry port direction
      set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
      set absent {}
      foreach {role label} [expr {$direction eq "input" ? {setup setup hold hold} : {{Reg Clk to Q} output}}] {
        if {"$clock $role" ni $found} {
          lappend absent $label
        }
      }
      if {[llength $absent]} {
        lappend missing "$port:[join $absent /]"
      }
    }
    puts "top_sta arcs $side $group [get_name $library] [llength [dict get $data_ports $group]] [llength $missing] [join [lrange $missing 0 3]]"
  }
}

# Constrain the top
source [file join [file dirname [info script]] check_top_constraints.tcl]
puts "top_sta latency [llength $channel_clock_pins] $::env(CHECK_TOP_INSERTION)"

# Report the worst endpoints with the tree at its stated insertion delay, then at each end of the tolerance
# Ring paths do not pass the tree, so they are timed once.
foreach {tree delay} [list nominal $::env(CHECK_TOP_INSERTION) early $tree_early late $tree_late] {
  set_clock_latency $delay $channel_clock_pins
  set stream [open $out/timing_$corner.rpt a]
  puts $stream "Tree $tree, $delay ps at the channel registers"
  close $stream
  foreach group [expr {$tree eq "nominal" ? {channel ring} : {channel}}] {
    foreach {side check} {max setup min hold} {
      set slacks {}
      set unconstrained {}
      foreach pin [dict get $endpoints $group] {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend unconstrained [get_full_name $pin]
        } else {
          lappend slacks [list $slack [get_full_name $pin]]
        }
      }
      set slacks [lsort -real -index 0 $slacks]
      set tag [expr {$tree eq "nominal" ? "" : "tree $tree $delay "}]
      puts "top_sta ${tag}endpoints $group $check [llength [dict get $endpoints $group]] [llength $unconstrained] [join [lrange $unconstrained 0 3]]"
      foreach entry [lrange $slacks 0 4] {
        puts "top_sta ${tag}worst $group $check [lindex $entry 0] [lindex $entry 1]"
      }
      report_checks -path_delay $side -to [dict get $endpoints $group] -group_path_count 5 -format full_clock \
        -fields {capacitance slew fanout} -digits 1 >> $out/timing_$corner.rpt
    }
  }
}

# Report the resets at the block's pins
foreach {reset bound} $::env(CHECK_TOP_RESET_DELAY) {
  set pin [get_pins u_ll/$reset]
  set figures [lmap property {slack_max slack_min arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    get_property $pin $property
  }]
  puts "top_sta reset $reset $bound [join $figures]"
  report_checks -path_delay max -from [get_ports $reset] -format full -fields {capacitance slew fanout} -digits 1 \
    >> $out/timing_$corner.rpt
}
puts "top_sta done"
