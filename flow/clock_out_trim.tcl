# Lead of link_clk_out over the mean register arrival of cxl_ll, set after the tree stage's timing repair
#
# The tree stage hangs the forwarded clock on the tap whose arrival is nearest its stated lead, but the taps' arrivals
# are discrete and the mean moves with the later hangings: in cts-3 the lead came out at 136.0 ps at SS, against the
# interface specification's 120 +/- 15 ps (section Forwarded clock). This stage times SS alone, since with both corners
# loaded a generated clock's latency mixes them, and puts delay buffers ahead of the forwarded clock's wrapper buffer
# while the lead exceeds the stated one by a buffer's delay or more. A lead that is too short moves the tap
# buffer ahead of the wrapper to an earlier tap of the link clock tree first; where no tap is early enough, the tap
# buffer, which drives the wire to the wrapper at the north edge, becomes a BUFx12f, and then moves to the earliest tap
# that is earlier than its own. Timed with both corners, as the tree stage
# is, the lead of cts-3 read 136.0 ps at SS; timed with SS alone it was 96.2 ps.

# With CLOCK_OUT_CORNER = ff the stage only measures the lead at FF, with the fast views alone, and writes no database.
source flow/load.tcl
set corner [expr {[info exists ::env(CLOCK_OUT_CORNER)] ? $::env(CLOCK_OUT_CORNER) : "ss"}]
define_corners $corner
if {$corner eq "ss"} {
  read_corner ss SS $::env(MACRO_LIBS)
} else {
  read_corner ff FF $::env(MACRO_LIBS_FF)
}
read_db $::env(CLOCK_OUT_INPUT)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
read_built_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Mean SS arrival of the link clock at its flip-flops, without the SRAM clock pins, as the interface specification defines it
proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock link_clk -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set arrival [clock_arrival $pin link_clk $::corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock_out_trim: no link_clk register has an arrival"
  }
  expr {$sum / $count}
}

proc lead {} {
  set port [clock_arrival [sta::get_port_pin [get_ports link_clk_out]] link_clk_out $::corner]
  if {$port eq ""} {
    error "clock_out_trim: link_clk_out has no arrival at its port"
  }
  expr {[mean_arrival] - $port}
}

# The tap buffer that feeds the wrapper, below any delay buffers of an earlier pass
proc tap_buffer {} {
  global block
  set iterm [$block findITerm u_link_clock_out.u_clock_buf/A]
  while 1 {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match clock_out_trim_* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

if {$corner ne "ss"} {
  set report [open $report_dir/4_cts_clock_out.txt a]
  puts $report [format "Lead at %s, timed alone: %.1f ps" [string toupper $corner] [lead]]
  close $report
  exec cat $report_dir/4_cts_clock_out.txt >@ stdout
  exit
}

set wanted $::env(LINK_CLK_OUT_LEAD_PS)
set trim_step 16.0
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tap_strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set input [$block findITerm u_link_clock_out.u_clock_buf/A]
set lines [list [format "Lead of link_clk_out over the mean register arrival at SS, stated %.1f ps" $wanted]]
set added 0
for {set pass 0} {$pass < 5} {incr pass} {
  set lead [lead]
  lappend lines [format "pass %d: lead %.1f ps, %d delay buffers" $pass $lead $added]
  if {$lead < $wanted - 4.0} {
    # Move the tap buffer to the tap that brings the port earlier by the shortfall and half a delay buffer, near and not much earlier
    set buffer [tap_buffer]
    set tap_input [$buffer findITerm A]
    set arrival [clock_arrival [get_pins [$tap_input getName]] link_clk ss]
    set target [expr {$arrival - ($wanted - $lead) - $trim_step / 2}]
    lassign [$tap_input getAvgXY] ok x y
    set best ""
    set best_cost 1e9
    foreach tap [tap_list] {
      lassign $tap net tap_arrival tap_x tap_y
      if {$tap_arrival > $target} continue
      set cost [expr {($target - $tap_arrival) + 0.2 * (abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best eq "" && [[$buffer getMaster] getName] ne [$tap_strong getName]} {
      # No tap is early enough for a tap buffer of the tree's size: drive its wire to the wrapper harder
      lappend lines "  tap buffer [$buffer getName] upsized from [[$buffer getMaster] getName] to [$tap_strong getName]"
      $buffer swapMaster $tap_strong
      detailed_placement
      estimate_parasitics -placement
      continue
    }
    if {$best eq ""} {
      # Else the earliest tap that is earlier than the present one, if any
      foreach tap [tap_list] {
        lassign $tap net tap_arrival tap_x tap_y
        if {$tap_arrival < $arrival - $trim_step / 2 && ($best eq "" || $tap_arrival < [lindex $best 1])} {
          set best $tap
        }
      }
    }
    if {$best eq ""} {
      lappend lines "no tap of the link clock tree is early enough"
      break
    }
    lassign $best net tap_arrival tap_x tap_y
    $tap_input disconnect
    $tap_input connect $net
    $buffer setLocation $tap_x $tap_y
    lappend lines [format "  tap buffer [$buffer getName] moved from a tap at %.1f ps to one at %.1f ps" $arrival $tap_arrival]
    detailed_placement
    estimate_parasitics -placement
    continue
  }
  # Whole buffers only, so that the lead stays at or above its aim: the FF lead, which this session does not time,
  # has come out 3 to 7 ps under its own centre of 73 ps with the SS lead near the aim
  set count [expr {int(($lead - $wanted) / $trim_step)}]
  if {$count < 1} break
  lassign [$input getAvgXY] ok x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_out_trim_[incr added]"
    set buffer [odb::dbInst_create $block $trim_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set upper [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
}
set lead [lead]
lappend lines [format "Final: lead %.1f ps with %d delay buffers" $lead $added]
set report [open $report_dir/4_cts_clock_out.txt w]
puts $report [join $lines \n]
if {$lead < $wanted - $trim_step} {
  puts $report [format "The lead is short of the stated one by more than a delay buffer; check-clock-out judges it on the final design"]
}
close $report
exec cat $report_dir/4_cts_clock_out.txt >@ stdout
write_db $::env(CLOCK_OUT_OUTPUT)
