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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts apart, since pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Join the PCS's M6 straps to the M7 straps over it
define_pdn_grid -name pcs -macro -cells cxl_pcs -voltage_domains CORE
add_pdn_connect -grid pcs -layers {M6 M7} -cut_pitch 0.078

pdngen

# Keep signals off M7 above the PCS; its supply straps on M7 are already in place
set block [ord::get_db_block]
set pcs [$block findInst u_pcs]
set box [$pcs getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(FLOW_DIR)/2_floorplan.odb
