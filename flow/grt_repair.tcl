# Timing repair on the global route of cxl_ll

source flow/load.tcl
load_stage $::env(GRT_DB)
read_built_constraints
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}

# Time the global route's own wires
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
estimate_parasitics -global_routing
lappend lines [timing_summary "Global route, before repair"]

# Repair setup at SS and hold at FF, and route the changed nets again
# The placement estimate left the replay SRAM write data about 120 ps short once the SRAM clock lead and the real wires were in.
set count_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -verbose
set count_setup [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 8 -verbose
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $count_setup}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_repair_congestion.rpt
estimate_parasitics -global_routing
lappend lines [timing_summary "Global route, after repair"]
lappend lines "Setup repair changed the cell count by [expr {$count_setup - $count_before}], hold repair added $hold_buffers hold buffers"

write_db $::env(REPAIR_DB).part

set runtime [expr {[clock seconds] - $start}]
set report [open $report_dir/5_1_grt_repair.txt w]
puts $report "Timing repair on the global route of cxl_ll: $runtime s\n"
puts $report [join $lines \n]
close $report
exec cat $report_dir/5_1_grt_repair.txt >@ stdout
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/5_1_grt_repair_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/5_1_grt_repair_hold.txt

file rename -force $::env(REPAIR_DB).part $::env(REPAIR_DB)
