# Detailed route of cxl_ll

source flow/load.tcl
load_stage $::env(REPAIR_DB)
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
if {![grt::have_routes]} {
  error "detailed route: $::env(REPAIR_DB) holds no global route"
}

# Route on the global route's guides, on the layers that load_stage set
# The router writes its markers every five iterations, so a run that does not converge shows its trend in the log and the reports.
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/5_2_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Count the router's remaining markers
set markers 0
set drc [open $report_dir/5_2_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set antenna_nets [check_antennas -report_file $report_dir/5_2_route_antennas.txt]
set runtime [expr {[clock seconds] - $start}]

write_db $::env(ROUTE_DB).part

set report [open $report_dir/5_2_route.txt w]
puts $report "Detailed route of cxl_ll: $runtime s\n"
puts $report "Router markers after the last iteration: $markers"
puts $report "Antenna violations: $antenna_nets nets"
close $report
exec cat $report_dir/5_2_route.txt >@ stdout

file rename -force $::env(ROUTE_DB).part $::env(ROUTE_DB)
