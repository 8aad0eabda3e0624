# Placement of cxl_ll

source flow/libraries.tcl
define_corners ss ff
read_corner ss SS $::env(MACRO_LIBS)
read_corner ff FF $::env(MACRO_LIBS_FF)
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)
set report_dir $::env(REPORT_DIR)
set start [clock seconds]

# Estimate wires with the platform's values, and clock wires as M5, which has a third of the platform's clock resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Leave out the kit's congested small cells, clock gates and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Buffer the ports ahead of global placement, which then places the buffers.
# buffer_ports skips test_mode, which the flow holds by case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$test_net getName] -buffer_name test_mode_buffer

# Split the tie cells, eight loads each. One tie a pin put 640 ties on the queue SRAMs'
# write masks, which crowded the pin channels and failed legalization.
repair_tie_fanout -separation 5 -max_fanout 8 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 -max_fanout 8 TIEHIx1_ASAP7_75t_L/H

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
set runtime [expr {[clock seconds] - $start}]
puts "place: placement took $runtime s"

# Count threshold-voltage flavors, SLVT at most 35%
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: LVT %d, RVT %d, SLVT %d cells (SLVT %.1f%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
if {[dict get $counts SL] > 0.35 * $total} {
  error "SLVT cells exceed 35% of all cells"
}

# Keep the database under a working name until the reports are done
write_db $::env(PLACE_DB).part
write_def $::env(FLOW_DIR)/3_place.def

# Report the worst setup paths at the slow corner
estimate_parasitics -placement
set report [open $report_dir/3_place_timing.txt w]
puts $report "Placement of cxl_ll: $runtime s"
puts $report "Ten worst setup endpoints at SS, parasitics estimated from placement\n"
puts $report [format "%-60s %-60s %9s %6s" startpoint endpoint "slack ps" depth]
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
  set points [get_property $end points]
  set depth [expr {[[get_property [lindex $points 0] pin] is_top_level_port] ? 0 : -1}]
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr depth
    }
  }
  puts $report [format "%-60s %-60s %9.1f %6d" \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] $depth]
}
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/3_place_ends.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_worst.txt
report_tns -max
report_wns -max
report_design_area
report_cell_usage -file $report_dir/3_place_cells.txt
exec cat $report_dir/3_place_timing.txt >@ stdout


# Estimate congestion by a global route that is not kept
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/3_place_congestion.rpt -verbose

file rename -force $::env(PLACE_DB).part $::env(PLACE_DB)
