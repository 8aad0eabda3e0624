# Floorplan of cxl_ll

source flow/libraries.tcl
read_layouts
define_corners ss
read_corner ss SS $::env(MACRO_LIBS)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

# Swap flip-flops for scan twins
set synth_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set synth_area [expr {$synth_area + [area_of [$inst getMaster]]}]
  }
}
source flow/scan_swap.tcl

# Size the core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Round the width to sites and M5 tracks together (0.432 um), the height to rows
set core_width [expr {ceil(sqrt($core_area * $aspect) / 0.432) * 0.432}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / 0.270) * 0.270}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Keep the outline of the RTL freeze when one is given. The lane copies of the beat builder grew the sized die to
# 268.704 x 169.560 um (45,561 um2, route-2), over the freeze's 45,270 um2. The utilization that the sizing aims at must
# still hold within 1.5 points.
if {[info exists ::env(DIE_OUTLINE)] && [llength $::env(DIE_OUTLINE)] == 2} {
  lassign $::env(DIE_OUTLINE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set fixed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($fixed_utilization - $utilization) > 0.015} {
    error [format "floorplan: the outline %s gives %.1f%% utilization, more than 1.5 points from %.1f%%" \
      $::env(DIE_OUTLINE) [expr {100 * $fixed_utilization}] [expr {100 * $utilization}]]
  }
}
puts [format "floorplan: synthesized cell area %.1f um2, %.1f um2 with scan flip-flops" $synth_area $cell_area]
puts [format "floorplan: macro area %.1f um2" $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
