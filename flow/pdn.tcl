# Taps and power grid of cxl_ll

read_db $::env(FLOW_DIR)/2_3_pins.odb

# Place taps and end caps in the rows left by the macro placement
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, M5 and M6 straps, M7 straps and the M8 and M9 mesh, with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# At M7 straps 10.8 um and M8 and M9 straps 21.6 um apart, the flow's drop analysis gave 28 mV at the queue register
# files (route-2), split about equally between M8 and M6. Straps twice as dense on M7, and M8 and M9 straps of the
# layers' widest 2 um at half the pitch, gave 16 mV away from the PCS on the same placement. M8 and M9 carry no signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts apart, since pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_pcs] getBBox]

# Join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Grid of its own over the PCS, with via arrays at every crossing from its M6 straps up to M9
# The drop analysis loads each PCS strap at its midpoint, so a VSS M7 strap sits on the centre
# line with VDD straps 0.768 um either side, in 77 pairs, since a 78th would be cut at the east
# edge to a width that M7 does not allow. M8 straps keep 1 um apart, as the kit's deck asks
# beside any long edge. The top halo stays under 4 um, so that pdngen keeps the core's M8 VSS
# strap 5 um above the PCS.
define_pdn_grid -name pcs -macro -cells cxl_pcs -voltage_domains CORE -grid_over_boundary \
  -halo [list $::env(PCS_HALO) $::env(PCS_HALO) $::env(PCS_HALO) 3.9]
add_pdn_stripe -grid pcs -layer M7 -width 0.544 -spacing 0.224 -pitch 1.536 -offset 0.864 \
  -number_of_straps 77 -starts_with POWER
add_pdn_stripe -grid pcs -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -starts_with POWER
add_pdn_connect -grid pcs -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pcs -layers {M7 M8}
add_pdn_connect -grid pcs -layers {M8 M9} -cut_pitch 0.114

pdngen

# Check that core M9 VDD pin straps cross the PCS, which its grid joins from M8
set crossing 0
foreach port [[$block findNet VDD] getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M9" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
        incr crossing
      }
    }
  }
}
if {$crossing < 8} {
  error "pdn: only $crossing VDD M9 pin straps cross the PCS"
}
puts "pdn: $crossing VDD M9 pin straps cross the PCS"

# Keep signals off M7 above the PCS; its supply straps on M7 are already in place
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(FLOW_DIR)/2_floorplan.odb
