# Timing repair and incremental route of cxl_ll

source flow/load.tcl
load_stage $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}
if {![grt::have_routes]} {
  error "eco: $::env(ROUTE_DB) holds no global route"
}

# Time both corners on the extraction of the routed wires
# The extraction runs in a session of its own (eco_extract.tcl), because extract_parasitics re-encodes the wires that the detailed route below starts from.
# The constraints' loads are read after the parasitics, so the parasitics are read again.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_before.spef
}
read_built_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_before.spef
}
lappend lines [timing_summary "Routed, extracted"]

# Note every cell's master and place, to find the nets that the repair touches
source flow/eco_edit.tcl
set before [cell_snapshot $block]

# Repair slew, setup at SS and hold at FF on the extracted wires
# Only the last tens of picoseconds are left for this stage, so the margins are small. At a hold margin of 4 ps,
# route-3's sign-off still found hold misses of 5.6 ps at SS on a channel input, 1.4 ps at FF and 0.7 ps in shift mode:
# this session picks the port budgets' reference register with both corners loaded, sign-off one corner at a time,
# and the hold buffers' wires are estimated without parasitics (EST-0027) until they are routed.
global_route -start_incremental
set direct_lines [direct_far_endpoints $block 3.0]
lappend lines "Setup endpoints under 3 ps fed from a buffer of their own in place of a detour: [llength [lsearch -all -not $direct_lines {  *}]]" {*}$direct_lines
puts [join [lrange $lines end-[llength $direct_lines] end] \n]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -verbose
repair_hold 8

# Legalize only the new and resized cells, so that few routed nets lose their wires
legalize_changed $block $before
check_placement

# Drop the wires of every net whose pins were added, resized or moved
set changes [cell_changes $block $before]
foreach net [dict values [dict get $changes nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend lines "Repair added [llength [dict get $changes added]] cells, changed [llength [dict get $changes changed]] and removed [dict get $changes removed]; [dict size [dict get $changes nets]] nets lose their wires"
puts [lindex $lines end]

# Keep the global route of the touched nets; the detailed route runs in sessions of its own (eco_route.tcl)
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
write_db $::env(FLOW_DIR)/5_3_eco_grt.odb.part
file rename -force $::env(FLOW_DIR)/5_3_eco_grt.odb.part $::env(FLOW_DIR)/5_3_eco_grt.odb
set runtime [expr {[clock seconds] - $start}]
set report [open $report_dir/5_3_eco_repair.txt w]
puts $report "Timing repair on the routed design of cxl_ll: $runtime s\n"
puts $report [join $lines \n]
close $report
