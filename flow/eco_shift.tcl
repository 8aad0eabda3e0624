# Shift-mode hold repair and incremental route on the routed design of cxl_ll, after the ECO
#
# The ECO stage repairs with the flow constraints, in which link_clk and ring_clk come from the PCS. In shift mode
# scan_clk drives both trees and the scan inputs count from it, so a few shift paths are seen only here: on the
# route-4 design, sign-off found shift-mode hold misses of 4.8 ps at SS (scan_in[15]) and 0.5 ps at FF (a scan path).

source flow/load.tcl
load_stage $::env(ECO_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}
if {![grt::have_routes]} {
  error "eco_shift: $::env(ECO_DB) holds no global route"
}

# Time both corners in shift mode on the extraction that the ECO route wrote for this database
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_after.spef
}
read_sdc $::env(SHIFT_SDC)
# Leave scan_en free, as the flow constraints do: an ICG whose SE is held at 1 passes no edge in OpenSTA, so the
# registers behind clock gates, among them both of route-4's shift-mode misses, would be left untimed.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_after.spef
}
lappend lines [timing_summary "Shift mode, routed"]
lassign [corner_slack ss min] worst total count
lappend lines [format "Shift mode, routed: hold at SS WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]

# Note every cell's master and place, to find the nets that the repair touches
source flow/eco_edit.tcl
set before [cell_snapshot $block]

global_route -start_incremental

# Hang a register that sits straight on an upper net of the link clock tree, far from its driver, on the nearest leaf buffer
# On route-4, u_tx.u_packer.t1_beat[112]_reg hung on clknet_6_15 about 90 um from its BUFx12, and sign-off read 74.9 ps
# of clock slew at TT on its pin (limit 60 ps).
set moved [hang_far_clock_pins $block 40]
set clock_touched [dict get $moved nets]
foreach line [dict get $moved lines] {
  lappend lines $line
  puts $line
}

# Repair hold at both corners, with the shift-mode margin of the earlier stages
repair_hold $::env(SHIFT_HOLD_MARGIN)

# Legalize only the new cells
legalize_changed $block $before
check_placement

# Drop the wires of every net whose pins were added, resized or moved
set changes [cell_changes $block $before]
set touched [dict get $changes nets]
foreach net $clock_touched {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend lines "Shift-mode hold repair added [llength [dict get $changes added]] cells and changed [llength [dict get $changes changed]]; [dict size $touched] nets lose their wires"
puts [lindex $lines end]
global_route -end_incremental

# Route the touched nets; with no cell added or changed and no net touched, the routed wires stand as they are
# In power-6 the repair touched nothing, and the detailed route of the whole die that ran all the same took most of
# the stage's 2,636 s.
set markers 0
if {[dict size $touched] || [llength [dict get $changes added]] || [llength [dict get $changes changed]]} {
  detailed_route \
    -output_drc $report_dir/5_4_eco_shift_drc.rpt \
    -output_maze $::env(FLOW_DIR)/5_4_eco_shift_maze.log \
    -verbose 1
  set drc [open $report_dir/5_4_eco_shift_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
} else {
  lappend lines "Nothing touched, so no route: the database keeps stage 5_3's wires"
}
set antenna_nets [check_antennas -report_file $report_dir/5_4_eco_shift_antennas.txt]
lappend lines "Router markers: $markers, antenna violations: $antenna_nets nets"
write_db $::env(SHIFT_ECO_DB).part

set runtime [expr {[clock seconds] - $start}]
set report [open $report_dir/5_4_eco_shift.txt w]
puts $report "Shift-mode hold repair and route on the routed design of cxl_ll: $runtime s\n"
puts $report [join $lines \n]
close $report
exec cat $report_dir/5_4_eco_shift.txt >@ stdout
if {$markers > 0} {
  error "eco_shift: $markers router markers remain"
}
file rename -force $::env(SHIFT_ECO_DB).part $::env(SHIFT_ECO_DB)
