# Global route of cxl_ll

source flow/load.tcl
load_stage $::env(FLOW_DIR)/4_cts.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
set lines {}

# Close the PCS face on M4 and M6 between the pins
# The PCS obstructions end 0.5 um short of its north edge on M4 to M6, to leave room for the pins. A wire could run along that strip, so it is closed on the two horizontal layers except around the pins of each layer.
set pcs [$block findInst u_pcs]
set pcs_box [$pcs getBBox]
if {[$pcs getOrient] ne "R0"} {
  error "global route: the PCS face check assumes R0, found [$pcs getOrient]"
}
set strip_bottom [expr {[$pcs_box yMax] - $dbu / 2}]
set clearance [expr {$dbu * 3 / 10}]
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set gaps {}
  foreach iterm [$pcs getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set gap [list [expr {[$pcs_box xMin] + [$box xMin] - $clearance}] [expr {[$pcs_box xMin] + [$box xMax] + $clearance}]]
          lappend gaps $gap
        }
      }
    }
  }
  set x [$pcs_box xMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_start gap_end
    if {$gap_start > $x} {
      odb::dbObstruction_create $block $layer $x $strip_bottom $gap_start [$pcs_box yMax]
    }
    set x [expr {max($x, $gap_end)}]
  }
  if {$x < [$pcs_box xMax]} {
    odb::dbObstruction_create $block $layer $x $strip_bottom [$pcs_box xMax] [$pcs_box yMax]
  }
  lappend lines "PCS face on $layer_name closed except at [llength $gaps] pins"
}

# Check that every routing layer is closed over the PCS
# Each layer needs either the PCS's own obstruction or a routing blockage of the floorplan over the whole outline, less the closed face strip.
set pcs_width [expr {[$pcs_box xMax] - [$pcs_box xMin]}]
set pcs_height [expr {[$pcs_box yMax] - [$pcs_box yMin]}]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set covered 0
  foreach box [[$pcs getMaster] getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box yMin] <= 0 && [$box yMax] >= $pcs_height - $dbu / 2 && [$box xMin] <= 0 && [$box xMax] >= $pcs_width} {
      set covered 1
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$pcs_box xMin] && [$box xMax] >= [$pcs_box xMax] \
        && [$box yMin] <= [$pcs_box yMin] && [$box yMax] >= [$pcs_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    error "global route: no obstruction covers the PCS on $layer_name"
  }
}
lappend lines "PCS closed to signals on M2 to M7"

# Read the constraints against the built tree
estimate_parasitics -placement
read_built_constraints

# Route globally, signals on M2 to M7 and clocks on M4 to M7
# M1 carries only the cells' pins, and M8 and M9 only the supply mesh.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose} message]} {
  write_db $::env(FLOW_DIR)/5_1_grt-failed.odb
  error "global route: $message"
}
lappend lines "Global route: no overflow, congestion report in 5_1_grt_congestion.rpt"

# Check antennas, and repair them if the rules find any
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antennas.txt]
}
lappend lines "Antenna violations after repair: $antenna_nets nets"

# Time both corners on the global route
estimate_parasitics -global_routing
lappend lines [timing_summary "Global route"]
set runtime [expr {[clock seconds] - $start}]

write_guides $::env(FLOW_DIR)/5_1_grt.guide
write_db $::env(FLOW_DIR)/5_1_grt.odb.part

set report [open $report_dir/5_1_grt.txt w]
puts $report "Global route of cxl_ll: $runtime s, layer adjustment $::env(ROUTE_ADJUSTMENT)\n"
puts $report [join $lines \n]
close $report
exec cat $report_dir/5_1_grt.txt >@ stdout
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/5_1_grt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/5_1_grt_hold.txt

file rename -force $::env(FLOW_DIR)/5_1_grt.odb.part $::env(FLOW_DIR)/5_1_grt.odb
