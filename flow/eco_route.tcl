# Incremental detailed route of the nets that the timing repair of cxl_ll touched
#
# An incremental detailed route can stop with DRT-1231 (a pin without an access point) on a net whose wires were kept.
# The error reaches Tcl as its code alone, so this script then exits with status 3, and the make recipe reads the pin
# from the log and starts a fresh session on 5_3_eco_grt.odb with that pin in ECO_DROP_PINS. Every net on the
# instances named there loses its wires ahead of the route.

source flow/load.tcl
load_stage $::env(FLOW_DIR)/5_3_eco_grt.odb
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}

set dropped 0
foreach pin_name [split [string trim $::env(ECO_DROP_PINS)]] {
  if {$pin_name eq ""} continue
  # The instance is all before the last slash; the database keeps the escaped brackets that the log shows
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: the database holds no instance $inst_name (from DRT-1231 at $pin_name)"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
}
if {$dropped} {
  lappend lines "DRT-1231 in an earlier attempt at $::env(ECO_DROP_PINS): $dropped more nets lose their wires"
  puts [lindex $lines end]
}

if {[catch {
  detailed_route \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -output_maze $::env(FLOW_DIR)/5_3_eco_maze.log \
    -verbose 1
} message]} {
  if {[string match *DRT-1231* $message]} {
    puts "eco_route: detailed route stopped with DRT-1231"
    exit 3
  }
  error "eco_route: detailed route stopped: $message"
}

set markers 0
set drc [open $report_dir/5_3_eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antennas.txt]
lappend lines "Router markers after the ECO route: $markers, antenna violations: $antenna_nets nets"

write_db $::env(ECO_DB).part

# Time the result on newly extracted wires
# The database is already written, so the re-encoded wires go no further than this session.
read_built_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_3_eco_after.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_after.spef
}
lappend lines [timing_summary "After the ECO, extracted"]
# Hold at SS as well: route-3's one miss at SS (5.6 ps, a channel input) was not in the summary line
lassign [corner_slack ss min] worst total count
lappend lines [format "After the ECO, extracted: hold at SS WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]

set runtime [expr {[clock seconds] - $start}]
set report [open $report_dir/5_3_eco.txt w]
puts $report [exec cat $report_dir/5_3_eco_repair.txt]
puts $report "Incremental detailed route (last attempt): $runtime s"
puts $report [join $lines \n]
close $report
exec cat $report_dir/5_3_eco.txt >@ stdout
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/5_3_eco_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/5_3_eco_hold.txt

if {$markers > 0} {
  error "eco_route: $markers router markers remain"
}
file rename -force $::env(ECO_DB).part $::env(ECO_DB)
