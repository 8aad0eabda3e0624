# Flat timing of the top with cxl_ll, one corner

set corner $::env(CHECK_TOP_FLAT_CORNER)
set out $::env(CHECK_TOP_FLAT_OUT)
set instance u_ll
set port_load 5.0

# Read the libraries
foreach library $::env(CHECK_TOP_FLAT_LIBS) {
  read_liberty $library
}

# Read and link both netlists
read_verilog $::env(CHECK_TOP_FLAT_TOP_NETLIST)
read_verilog $::env(CHECK_TOP_FLAT_BLOCK_NETLIST)
link_design cxl_ll_top
puts "flat_sta linked [llength [get_cells -hierarchical *]] [llength [get_cells $instance/*]]"

# Move the forwarded clock's registers behind one root buffer
# The top ties all channel registers straight to link_clk_out, which would load the block's port buffer with
# their pins and wire. Give the port the 5 fF that the block was timed with, as the integration notes ask.
set channel_clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins $instance/link_clk_out]] -filter "direction == input"]
make_net link_clk_tree
make_instance link_clk_root [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
foreach pin $channel_clock_pins {
  disconnect_pin link_clk_out $pin
  connect_pin link_clk_tree $pin
}
connect_pin link_clk_out link_clk_root/A
connect_pin link_clk_tree link_clk_root/Y
set root_capacitance [get_property [lindex [get_lib_pins */BUFx2_ASAP7_75t_R/A] 0] capacitance]
puts "flat_sta root [llength $channel_clock_pins] [llength [get_pins -of_objects [get_nets link_clk_out] -filter "direction == input"]] $root_capacitance"

# Read the parasitics
# The top's SPEF comes without link_clk_out, whose top part is one lumped capacitance written here.
set wire_capacitance [expr {$port_load - $root_capacitance}]
set stream [open $out/link_clk_out_$corner.spef w]
puts $stream [join [list {*SPEF "ieee 1481-1999"} {*DESIGN "cxl_ll_top"} {*DATE ""} {*VENDOR ""} {*PROGRAM "check_top_flat"} \
  {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} \
  {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {} \
  [format "*D_NET link_clk_out %.6f" [expr {$wire_capacitance / 1000}]] *CONN "*I $instance:link_clk_out O *D cxl_ll" \
  "*I link_clk_root:A I *D BUFx2_ASAP7_75t_R" *CAP [format "1 $instance:link_clk_out %.6f" [expr {$wire_capacitance / 1000}]] \
  *RES "1 $instance:link_clk_out link_clk_root:A 1.0" *END] \n]
close $stream
read_spef $::env(CHECK_TOP_FLAT_TOP_SPEF)
read_spef $out/link_clk_out_$corner.spef
read_spef -path $instance $::env(CHECK_TOP_FLAT_BLOCK_SPEF)

# Count unannotated loaded drivers
# The root buffer's own net stands for the ideal tree of the stated insertion delay, so it is left out.
source [file join [file dirname [info script]] unannotated.tcl]
lassign [unannotated_drivers {link_clk_root/Y}] unannotated loaded
puts "flat_sta annotation $unannotated [llength $loaded] [join [lrange $loaded 0 3]]"

# Map the block's ports to the top
# A port whose top net is a top port of the same name passes straight through, and its constraints go on that
# port. Any other port meets the top's registers, and its constraints become those of the hierarchical pin.
set through [dict create]
foreach pin [get_pins $instance/*] {
  set port [get_property $pin lib_pin_name]
  set net [get_nets -quiet -of_objects $pin]
  set top_port [expr {$net eq "" ? "" : [get_ports -quiet [get_full_name $net]]}]
  dict set through $port [expr {[llength $top_port] > 0}]
}

# Translate one object query
proc translate_query {kind name} {
  global instance through missing
  if {$kind in {pins cells nets}} {
    set objects [get_$kind -quiet $instance/$name]
    set text "\[get_$kind {$instance/$name}\]"
  } elseif {[dict exists $through $name] && [dict get $through $name]} {
    set objects [get_ports -quiet $name]
    set text "\[get_ports {$name}\]"
  } else {
    set objects [get_pins -quiet $instance/$name]
    set text "\[get_pins {$instance/$name}\]"
  }
  if {![llength $objects]} {
    lappend missing $text
  }
  return $text
}

# Read the block's constraints
set stream [open $::env(CHECK_TOP_FLAT_SDC)]
set commands {}
set command ""
foreach line [split [read $stream] \n] {
  if {[string match #* [string trim $line]]} continue
  append command [string trimright $line \\] " "
  if {[string index $line end] ne "\\"} {
    if {[string trim $command] ne ""} {
      lappend commands [string trim $command]
    }
    set command ""
  }
}
close $stream

# Find the false-path ports
# A delay on a port whose every path the block's own constraints declare false cannot reach a judged path.
set false_ports {}
foreach command $commands {
  if {[regexp {^set_false_path\s+-(from|to)\s} $command all reach] && ![regexp -- {-(from|to)\M.*-(from|to)\M} $command]
      && ![regexp -- {-(setup|hold|through)\M} $command]} {
    foreach {all port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command] {
      lappend false_ports $reach:$port
    }
  }
}

# Translate the block's constraints
set carried {}
set dropped [dict create]
set missing {}
set query {\[get_(pins|cells|nets|ports) \{([^\}]*)\}\]}
foreach command $commands {
  set verb [lindex [split $command] 0]
  set reach [expr {$verb eq "set_input_delay" ? "from" : "to"}]
  set ports {}
  set passing {}
  set cut 0
  foreach {all port} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command] {
    lappend ports $port
    if {[dict exists $through $port] && [dict get $through $port]} {
      lappend passing $port
    }
    incr cut [expr {"$reach:$port" in $false_ports}]
  }
  set reason ""
  if {$verb eq "current_design"} {
    set reason design
  } elseif {$verb in {set_input_delay set_output_delay}} {
    if {[llength $ports] && ![llength $passing]} {
      set reason port_budget
    } elseif {[llength $ports] && $cut == [llength $ports]} {
      set reason false_path
    } else {
      set reason top_port_delay
    }
  } elseif {$verb in {set_driving_cell set_load} && $ports eq "link_clk_out"} {
    set reason forwarded_load
  } elseif {$verb in {set_driving_cell set_load} && [llength $ports] && ![llength $passing]} {
    set reason port_environment
  } elseif {$verb in {set_driving_cell set_load} && [llength $passing]} {
    set reason top_port
  } elseif {$verb eq "set_propagated_clock" && [string match {*get_clocks {ring_clk}*} $command]} {
    set reason ring_network
  } elseif {$verb ni {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_max_delay
                      set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate
                      set_clock_groups set_disable_timing}} {
    set reason unknown_$verb
  }
  if {$reason ne ""} {
    dict lappend dropped $reason $command
    continue
  }
  set translated ""
  set start 0
  foreach {whole kind name} [regexp -all -inline -indices $query $command] {
    append translated [string range $command $start [expr {[lindex $whole 0] - 1}]]
    append translated [translate_query [string range $command {*}$kind] [string range $command {*}$name]]
    set start [expr {[lindex $whole 1] + 1}]
  }
  append translated [string range $command $start end]
  lappend carried $translated
}

# Write and apply the translated constraints
set stream [open $out/flat_func_$corner.sdc w]
puts $stream [join $carried \n]
close $stream
puts "flat_sta sdc [llength $commands] [llength $carried] [llength $missing] [join [lrange $missing 0 2]]"
set stream [open $out/left_out_$corner.txt w]
dict for {reason entries} $dropped {
  puts "flat_sta dropped $reason [llength $entries] [string range [lindex $entries 0] 0 80]"
  foreach entry $entries {
    puts $stream "$reason: $entry"
  }
}
close $stream
set failed 0
foreach command $carried {
  if {[catch {uplevel #0 $command} message]} {
    incr failed
    puts "flat_sta rejected [string range $command 0 120]: $message"
  }
}
puts "flat_sta applied [expr {[llength $carried] - $failed}] $failed"

# Constrain the top as check-top does
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
puts "flat_sta clocks [join [lmap clock [all_clocks] {get_name $clock}]]"

# Propagate ring_clk from the block's own clock pins
# Propagating the clock itself would also move the top's ring registers off the ideal edge that check-top gives them.
set ring_pins [get_pins -of_objects [get_nets $instance/ring_clk] -filter "direction == input"]
set_propagated_clock $ring_pins

# Give the forwarded clock's tree the stated insertion delay as the root buffer's delay
# A latency set on the register pins would leave the launch clock ideal, and OpenSTA takes no reconvergence credit
# on an ideal clock, although the block's registers and the top's share the link clock mux. Propagate the clock
# through the root instead, with its delay assigned and not derated, and with no transition at the registers, as
# check-top's ideal clock gives them.
set tree_pins [get_pins -of_objects [get_nets link_clk_tree] -filter "direction == input"]
set_propagated_clock [get_clocks link_clk_out]
set_assigned_delay -cell -from [get_pins link_clk_root/A] -to [get_pins link_clk_root/Y] $::env(CHECK_TOP_FLAT_INSERTION)
set_timing_derate -early 1.0 -cell_delay [get_cells link_clk_root]
set_timing_derate -late 1.0 -cell_delay [get_cells link_clk_root]
set_assigned_transition 0 $tree_pins

# Time the whole design before the first query
# A clock propagated from pins after a timing update kept the registers' setup and hold times of the ideal clock,
# and a first query of one pin's slew left every delay behind the assigned transitions at zero.
sta::find_timing -full_update

# Report the clock edges
foreach pin $ring_pins {
  puts "flat_sta ring [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]"
}
set tree_latency [expr {[get_property [lindex $tree_pins 0] arrival_max_rise] - [get_property [get_pins link_clk_root/A] arrival_max_rise]}]
puts "flat_sta latency [llength $tree_pins] $::env(CHECK_TOP_FLAT_INSERTION) $tree_latency"

# Find the boundary pins of each group
# A path into the block passes the top pin driving the block port, a path out of it the top pins loading it.
set boundary [dict create channel {} ring {}]
foreach pin [get_pins $instance/*] {
  set port [get_property $pin lib_pin_name]
  if {[regexp {^(cache|mem|io)_(tx|rx)_(data|valid|ready)} $port]} {
    set group channel
  } elseif {[regexp {^ring_(in|out)_(data|valid)} $port]} {
    set group ring
  } else {
    continue
  }
  set direction [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
  set leaves {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == $direction"] {
    if {![get_property $leaf is_hierarchical]} {
      lappend leaves $leaf
    }
  }
  dict lappend boundary $group [list $port $leaves]
}

# Report the boundary slack
foreach group {channel ring} {
  set pins {}
  foreach entry [dict get $boundary $group] {
    lappend pins {*}[lindex $entry 1]
  }
  foreach {side check} {max setup min hold} {
    set slacks {}
    set unconstrained {}
    foreach entry [dict get $boundary $group] {
      lassign $entry port leaves
      set worst ""
      foreach leaf $leaves {
        set slack [get_property $leaf slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack [get_full_name $leaf]]
        }
      }
      if {$worst eq ""} {
        lappend unconstrained $port
      } else {
        lappend slacks [list [lindex $worst 0] $port [lindex $worst 1]]
      }
    }
    set slacks [lsort -real -index 0 $slacks]
    puts "flat_sta endpoints $group $check [llength [dict get $boundary $group]] [llength $unconstrained] [join [lrange $unconstrained 0 3]]"
    foreach entry [lrange $slacks 0 4] {
      puts "flat_sta worst $group $check [join $entry]"
    }
    if {[llength $pins]} {
      report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $out/flat_$corner.rpt
    }
  }
}

# Report the block's own worst paths
foreach {side check} {max setup min hold} {
  set found 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match $instance/* $start] && [string match $instance/* $end]} {
      puts "flat_sta internal $check [get_property $path slack] $start $end"
      report_checks -path_delay $side -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -digits 1 >> $out/flat_$corner.rpt
      set found 1
      break
    }
  }
  if {!$found} {
    puts "flat_sta internal $check none"
  }
}
puts "flat_sta done"
