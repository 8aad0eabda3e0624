# Implementation flow of cxl_ll, synthesis through placement

export DESIGN_TOP ?= cxl_ll
export FLOW_DIR ?= build/cxl_ll
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export REPORT_DIR ?= $(FLOW_DIR)/reports
LOG_DIR ?= $(FLOW_DIR)/logs
OPENROAD ?= openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON ?= openroad -no_init -exit -threads $(FLOW_THREADS) -python
export FLOW_THREADS ?= 6
# Detailed routing alone takes half of the flow's time and runs on its own, so it takes more threads
ROUTE_THREADS ?= 12
OPENROAD_ROUTE ?= openroad -no_init -exit -threads $(ROUTE_THREADS)

# Design sources
DESIGN_JSON ?= design.json
RTL_FILES ?= $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null),$(wildcard rtl/*.sv))
export RTL_FILES
export PCS_LEF ?= views/pcs/cxl_pcs.lef
export MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PCS_LEF)
SRAM_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_LIBS ?= $(SRAM_LIBS) views/pcs/cxl_pcs_ss.lib
export MACRO_LIBS_FF ?= $(SRAM_LIBS) views/pcs/cxl_pcs_ff.lib
export FLOW_SDC ?= constraints/cxl_ll_flow.sdc
SDC_FILES ?= $(FLOW_SDC) constraints/cxl_ll_func.sdc

# Synthesis
export CLOCK_PERIOD_PS ?= 1000
export SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v

# Floorplan
export CORE_UTILIZATION ?= 56
export CORE_ASPECT ?= 1.6
# Outline of the RTL freeze, die width and height in um (45,270 um2)
export DIE_OUTLINE ?= 267.84 169.02
export CORE_MARGIN ?= 2.16
export PCS_HALO ?= 5
export SRAM_HALO ?= 2
export QUEUE_ROW_GAP ?= 10.8
export NORTH_BAND ?= 10.8
export FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb

# Placement
export PLACE_DENSITY ?= 0.60
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export PLACE_DB ?= $(FLOW_DIR)/3_place.odb

# Stamp a stage's inputs by content: rewrite the stamp only when the hash changes
define stamp
	@mkdir -p $(dir $@) $(LOG_DIR) $(REPORT_DIR)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl $(MACRO_LIBS)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.py flow/pins.py flow/pdn.tcl $(MACRO_LEFS) $(MACRO_LIBS)
PLACE_INPUTS = $(FLOORPLAN_DB) flow/libraries.tcl flow/place.tcl flow/picture.py $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)

.PHONY: synth floorplan place check-pcs-views check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

$(FLOW_DIR)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DESIGN_TOP) $(CLOCK_PERIOD_PS))

$(FLOW_DIR)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(DIE_OUTLINE) $(CORE_MARGIN) $(PCS_HALO) $(SRAM_HALO) $(QUEUE_ROW_GAP) $(NORTH_BAND))

$(FLOW_DIR)/place.hash: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FLOW_THREADS))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.hash
	@echo "flow: synthesis"
	@rm -f $@
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.hash
	@echo "flow: floorplan"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl
	$(OPENROAD_PYTHON) -log $(LOG_DIR)/2_2_macros.log flow/macro_place.py
	$(OPENROAD_PYTHON) -log $(LOG_DIR)/2_3_pins.log flow/pins.py
	$(OPENROAD) -log $(LOG_DIR)/2_4_pdn.log flow/pdn.tcl

$(PLACE_DB): $(FLOW_DIR)/place.hash
	@echo "flow: placement"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/3_place.log flow/place.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/3_place.def $(REPORT_DIR)/3_place.png

include flow/scan.mk

# PCS views against their own numbers at each corner
check-pcs-views:
	@mkdir -p $(LOG_DIR)
	@for corner in ss tt ff; do \
	  PCS_CORNER=$$corner sta -no_init -no_splash -exit flow/check_pcs_views.tcl > $(LOG_DIR)/pcs_views_$$corner.log 2>&1; \
	  status=$$?; grep "^check_pcs_views" $(LOG_DIR)/pcs_views_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Floorplan and scan targets of the placed and stitched design
check-floorplan: $(SCAN_DB)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(SCAN_DB)

# Show the check failing on a copy with one replay SRAM turned to R180
check-floorplan-bad: $(SCAN_DB)
	@printf '%s\n' 'read_db $(SCAN_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { $$inst setPlacementStatus PLACED; $$inst setOrient R180; $$inst setPlacementStatus FIRM; break }' \
	  '}' \
	  'write_db $(FLOW_DIR)/bad_floorplan.odb' > $(FLOW_DIR)/bad_floorplan.tcl
	$(OPENROAD) -log $(LOG_DIR)/bad_floorplan.log $(FLOW_DIR)/bad_floorplan.tcl
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/bad_floorplan.odb; then \
	  echo "check-floorplan-bad: the check passed a rotated SRAM"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the rotated SRAM, as it should"; \
	fi

# Clock trees
export CTS_INPUT ?= $(FLOW_DIR)/3_scan.odb
export CTS_DB ?= $(FLOW_DIR)/4_cts.odb
STAGE_SCRIPTS = flow/libraries.tcl flow/load.tcl

# Routing
export ROUTE_ADJUSTMENT ?= 0.25
export GRT_DB ?= $(FLOW_DIR)/5_1_grt.odb
export REPAIR_DB ?= $(FLOW_DIR)/5_1_grt_repaired.odb
export ROUTE_DB ?= $(FLOW_DIR)/5_2_route.odb
export ECO_DB ?= $(FLOW_DIR)/5_3_eco.odb
export SHIFT_ECO_DB ?= $(FLOW_DIR)/5_4_eco_shift.odb
export LAST_REPAIR_DB ?= $(FLOW_DIR)/5_4_last_repair.odb
export VT_DB ?= $(FLOW_DIR)/5_5_vt.odb

# Finishing and hand-off views
export FINAL_DB ?= $(FLOW_DIR)/6_final.odb
export FINAL_GDS ?= $(FLOW_DIR)/6_final.gds
export VIEWS_DIR ?= $(FLOW_DIR)/views
export MACRO_LIBS_TT ?= $(SRAM_LIBS) views/pcs/cxl_pcs_tt.lib
export FUNC_SDC ?= constraints/cxl_ll_func.sdc
VIEW_CORNERS ?= ss tt ff

# Lead of link_clk_out over the mean register arrival at SS after the tree stage
# The interface specification states 120 +/- 15 ps at SS and 73 +/- 10 ps at FF for the routed block. With the leaf
# clusters of 32 registers, routing added 2.1 ps at SS and 4.0 ps at FF to the tree stage's lead in release 1.2's first
# run (97.5 to 99.6 ps and 62.1 to 66.1 ps, where route-3's tree gained about 16 ps), so the SS lead missed by 5.4 ps.
# The FF lead is about 0.64 of the SS lead after the tree stage, so an aim of 118 ps gives about 120 ps at SS and
# 79 ps at FF once routed.
export LINK_CLK_OUT_LEAD_PS ?= 118

# Leaf clusters of up to 32 registers within 80 um, and no dummy loads
# The builder's own choice of 10 registers in 50 um gave 672 leaf buffers and 700 dummy inverters, and the tree drew
# 12.2 mW of release 1.1's 50.7 mW. With these, the tree stage's estimate fell from 9.5 to 5.5 mW.
export CTS_EXTRA_ARGS ?= -sink_clustering_size 32 -sink_clustering_max_diameter 80 -dont_use_dummy_load
# Leaf nets split on their register pins' estimated clock slew after the tree is built (see flow/leaf_split.tcl)
# A leaf net is routed on the signal layers, and power-7's sign-off read 65.2 to 72.7 ps of clock slew at TT (limit
# 60 ps) on three registers 58 to 61 um from their leaf buffers, which the tree stage's estimate had at 51 to 68 ps at
# SS. Over CTS_LEAF_SLEW ps, the register farthest from the leaf buffer goes to another leaf of the same clock net
# within CTS_LEAF_REACH um and half as far, or to a copy of its leaf buffer if it lies CTS_LEAF_COPY_FROM um or more
# away, for up to CTS_LEAF_ROUNDS rounds.
export CTS_LEAF_SLEW ?= 45
export CTS_LEAF_REACH ?= 30
export CTS_LEAF_COPY_FROM ?= 20
export CTS_LEAF_ROUNDS ?= 8
# Hold margin of the tree stage, or none: hold is repaired on the global route's wires and then on the extracted ones
# With the scan chains ordered by leaf net, the tree stage's repair at a 10 ps margin added 1,265 cells on estimated
# wires. Without it the repair on the global route added 1,424, and the design held 1,810 hold cells at that stage.
export CTS_HOLD_MARGIN ?= none
# Delay cells for hold repair, which the flow's dont-use list otherwise bars
# The repair takes HB4xp67 (about 40 ps at FF), in place of strings of BUFx2 of about 15 ps each.
export HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Shift-mode hold repair after the tree and after the global route
export SHIFT_SDC ?= constraints/cxl_ll_shift.sdc
SHIFT_HOLD_MARGIN ?= 5
SHIFT_STAGE_FILES = flow/shift_hold.tcl $(SHIFT_SDC)

CTS_INPUTS = $(CTS_INPUT) $(STAGE_SCRIPTS) flow/cts.tcl flow/leaf_split.tcl flow/scan_order.tcl flow/clock_out_trim.tcl $(SHIFT_STAGE_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
GRT_INPUTS = $(CTS_DB) $(STAGE_SCRIPTS) flow/global_route.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
REPAIR_INPUTS = $(GRT_DB) $(STAGE_SCRIPTS) flow/grt_repair.tcl $(SHIFT_STAGE_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
ROUTE_INPUTS = $(REPAIR_DB) $(STAGE_SCRIPTS) flow/detail_route.tcl
ECO_INPUTS = $(ROUTE_DB) $(STAGE_SCRIPTS) flow/eco_extract.tcl flow/eco_edit.tcl flow/eco.tcl flow/eco_route.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
SHIFT_ECO_INPUTS = $(ECO_DB) $(STAGE_SCRIPTS) flow/eco_edit.tcl flow/eco_shift.tcl $(SHIFT_SDC) $(MACRO_LIBS) $(MACRO_LIBS_FF)
ECO_TOOLS = eco/repair.sh eco/repair.tcl flow/leaf_split.tcl eco/route_nets.sh eco/group_nets.py eco/local_route.py eco/compare_wires.py eco/cell_nets.py
LAST_REPAIR_INPUTS = $(SHIFT_ECO_DB) $(STAGE_SCRIPTS) flow/eco_extract.tcl flow/eco_edit.tcl $(ECO_TOOLS) $(SDC_FILES) $(SHIFT_SDC) $(MACRO_LIBS) $(MACRO_LIBS_FF)
FINAL_INPUTS = $(VT_DB) $(STAGE_SCRIPTS) flow/finish.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
GDS_INPUTS = $(FINAL_DB) flow/stream.py $(MACRO_LEFS)
PCS_VIEWS = $(PCS_LEF) views/pcs/cxl_pcs_ss.lib views/pcs/cxl_pcs_tt.lib views/pcs/cxl_pcs_ff.lib views/pcs/cxl_pcs.v
VIEWS_INPUTS = $(FINAL_DB) $(PCS_VIEWS) $(STAGE_SCRIPTS) flow/views.tcl flow/abstract.py flow/spef_ports.py flow/timing_model.py $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_LIBS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)

.PHONY: cts global-route grt-repair route eco eco-shift last-repair final gds views
cts: $(CTS_DB)
global-route: $(GRT_DB)
grt-repair: $(REPAIR_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
eco-shift: $(SHIFT_ECO_DB)
last-repair: $(LAST_REPAIR_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/views.done

$(FLOW_DIR)/cts.hash: $(CTS_INPUT) FORCE
	$(call stamp,$(CTS_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(LINK_CLK_OUT_LEAD_PS) $(SHIFT_HOLD_MARGIN) $(FLOW_THREADS) $(CTS_EXTRA_ARGS) $(CTS_LEAF_SLEW) $(CTS_LEAF_REACH) $(CTS_LEAF_COPY_FROM) $(CTS_LEAF_ROUNDS) $(CTS_HOLD_MARGIN) $(HOLD_CELLS))

$(FLOW_DIR)/grt.hash: $(CTS_DB) FORCE
	$(call stamp,$(GRT_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT))

$(FLOW_DIR)/repair.hash: $(GRT_DB) FORCE
	$(call stamp,$(REPAIR_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(SHIFT_HOLD_MARGIN) $(FLOW_THREADS) $(HOLD_CELLS))

$(FLOW_DIR)/route.hash: $(REPAIR_DB) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_THREADS))

$(FLOW_DIR)/eco.hash: $(ROUTE_DB) FORCE
	$(call stamp,$(ECO_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_THREADS) $(HOLD_CELLS))

$(FLOW_DIR)/eco_shift.hash: $(ECO_DB) FORCE
	$(call stamp,$(SHIFT_ECO_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SHIFT_HOLD_MARGIN) $(ROUTE_THREADS) $(HOLD_CELLS))

$(FLOW_DIR)/final.hash: $(VT_DB) FORCE
	$(call stamp,$(FINAL_INPUTS),)

$(FLOW_DIR)/gds.hash: $(FINAL_DB) FORCE
	$(call stamp,$(GDS_INPUTS),)

$(FLOW_DIR)/views.hash: $(FINAL_DB) FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEW_CORNERS))

$(CTS_DB): $(FLOW_DIR)/cts.hash
	@echo "flow: clock trees"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/4_cts.log flow/cts.tcl
	CLOCK_OUT_INPUT=$(FLOW_DIR)/4_cts_func.odb CLOCK_OUT_OUTPUT=$(FLOW_DIR)/4_cts_clock_out.odb \
	  $(OPENROAD) -log $(LOG_DIR)/4_cts_clock_out.log flow/clock_out_trim.tcl
	CLOCK_OUT_INPUT=$(FLOW_DIR)/4_cts_clock_out.odb CLOCK_OUT_CORNER=ff \
	  $(OPENROAD) -log $(LOG_DIR)/4_cts_clock_out_ff.log flow/clock_out_trim.tcl
	SHIFT_HOLD_INPUT=$(FLOW_DIR)/4_cts_clock_out.odb SHIFT_HOLD_OUTPUT=$@ SHIFT_HOLD_STAGE=4_cts \
	  SHIFT_HOLD_PARASITICS=placement SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  $(OPENROAD) -log $(LOG_DIR)/4_cts_shift.log flow/shift_hold.tcl

# Stop ahead of detailed routing while global routing overflows: the stage then fails and leaves 5_1_grt-failed.odb
$(GRT_DB): $(FLOW_DIR)/grt.hash
	@echo "flow: global route"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/5_1_grt.log flow/global_route.tcl

$(REPAIR_DB): $(FLOW_DIR)/repair.hash
	@echo "flow: timing repair on the global route"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/5_1_grt_repair.log flow/grt_repair.tcl
	SHIFT_HOLD_INPUT=$(FLOW_DIR)/5_1_grt_func.odb SHIFT_HOLD_OUTPUT=$@ SHIFT_HOLD_STAGE=5_1_grt \
	  SHIFT_HOLD_PARASITICS=global_routing SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  $(OPENROAD) -log $(LOG_DIR)/5_1_grt_shift.log flow/shift_hold.tcl

$(ROUTE_DB): $(FLOW_DIR)/route.hash
	@echo "flow: detailed route"
	@rm -f $@
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(LOG_DIR)/5_2_route.log flow/detail_route.tcl

# Repair the last misses on the extracted wires and route the touched nets again
$(ECO_DB): $(FLOW_DIR)/eco.hash
	@echo "flow: timing repair on the routed design"
	@rm -f $@
	EXTRACT_DB=$(ROUTE_DB) EXTRACT_SPEF=$(FLOW_DIR)/5_3_eco_before.spef $(OPENROAD) -log $(LOG_DIR)/5_3_eco_extract.log flow/eco_extract.tcl
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(LOG_DIR)/5_3_eco.log flow/eco.tcl
	@drop=""; \
	for attempt in 1 2 3 4 5; do \
	  status=0; \
	  ECO_DROP_PINS="$$drop" FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) \
	    -log $(LOG_DIR)/5_3_eco_route_$$attempt.log flow/eco_route.tcl || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOG_DIR)/5_3_eco_route_$$attempt.log); \
	  if [ $$status -ne 3 ] || [ -z "$$pins" ]; then echo "flow: ECO route failed (status $$status)"; exit 1; fi; \
	  echo "flow: DRT-1231 at $$pins; the route starts again without the wires of that instance's nets"; \
	  drop="$$drop $$pins"; \
	done; \
	echo "flow: ECO route still stops with DRT-1231 after 5 attempts"; exit 1

# Repair shift-mode hold on the routed design, which the ECO's flow constraints do not time, and route the new cells
$(SHIFT_ECO_DB): $(FLOW_DIR)/eco_shift.hash
	@echo "flow: shift-mode hold repair on the routed design"
	@rm -f $@
	SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(LOG_DIR)/5_4_eco_shift.log flow/eco_shift.tcl

# Repair both modes once more on the extracted wires of stages 5_3 and 5_4, and route the touched nets in windows
# Stage 5_3 repairs on the extraction of the detailed route, but its new cells' wires are estimated until they are
# routed. In release 1.2's first run, its repair met setup at +4.0 ps on that estimate, and the extraction after its
# route gave -30.4 ps on 8 replay write data pins of lane 1, behind the select net that the stage had buffered. This
# stage repairs on the new extraction with the ECO tools (eco/repair.sh), routes the touched nets with the local
# route, extracts again, and fails unless both modes meet setup and hold on that extraction. With nothing under the
# margins, its database is a copy of stage 5_4's. The setup margin leaves 2 ps for the route above the 10 ps that
# setup at SS keeps.
LAST_SETUP_MARGIN ?= 12
LAST_HOLD_MARGIN ?= 4
# Slew and capacitance margin (%) of the stage's repair_design. In the same run, sign-off failed nine of stage 5_3's
# hold cells at up to 412 ps of slew at SS, on nets that it had estimated without parasitics; the stage's check
# fails on any slew or capacitance violation that is left.
LAST_DESIGN_MARGIN ?= 10
# Side of a group of nets for the local route's windows (um), and the router's iterations in a window
ECO_GROUP_SIDE ?= 100
ECO_ROUTE_ITERATIONS ?= 3
# Distance (um) from its leaf buffer beyond which a register's clock pin goes to a nearer leaf of the same clock net,
# or to a copy of its leaf buffer; empty leaves every pin in place. In power-7, sign-off read 65.2 to 72.7 ps of clock
# slew at TT (limit 60) on three pins 58 to 61 um from their leaf buffers. At 45 um, on power-7's stage 5_4 database,
# the stage's check after the local route found hold at FF at -10.2 ps on three u_tx.u_packer.t1_beat registers of the
# same branch, which the repair's estimate had at +3.9 ps, and failed; so the move is off and that slew stays open.
LAST_LEAF_REACH ?=
$(FLOW_DIR)/last_repair.hash: $(SHIFT_ECO_DB) FORCE
	$(call stamp,$(LAST_REPAIR_INPUTS),$(LAST_SETUP_MARGIN) $(LAST_HOLD_MARGIN) $(LAST_DESIGN_MARGIN) $(LAST_LEAF_REACH) $(FLOW_THREADS) $(ROUTE_THREADS) $(ECO_GROUP_SIDE) $(ECO_ROUTE_ITERATIONS) $(HOLD_CELLS))

$(LAST_REPAIR_DB): $(FLOW_DIR)/last_repair.hash
	@echo "flow: repair of both modes on the extracted wires, with a local route"
	@rm -f $@
	REPAIR_MODES="func shift" REPAIR_SETUP_MARGIN=$(LAST_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(LAST_HOLD_MARGIN) \
	  REPAIR_DESIGN_MARGIN=$(LAST_DESIGN_MARGIN) REPAIR_LEAF_REACH=$(LAST_LEAF_REACH) \
	  REPAIR_ROUTE_THREADS=$(ROUTE_THREADS) GROUP_SIDE=$(ECO_GROUP_SIDE) ECO_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  eco/repair.sh $(SHIFT_ECO_DB) $@ $(FLOW_DIR)/5_4_last_repair > $(LOG_DIR)/5_4_last_repair.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/5_4_last_repair.log; exit 1; }
	cp $(FLOW_DIR)/5_4_last_repair/repair.txt $(REPORT_DIR)/5_4_last_repair.txt
	@cat $(REPORT_DIR)/5_4_last_repair.txt

# Swap cells off the clock network to RVT where every path through them keeps VT_SETUP_MARGIN at SS
# RVT draws about 5% less internal power than LVT. On release 1.1's database, 38,700 swaps took the estimate from
# 50.5 to 49.2 mW and left setup at +11.9 ps. The swaps change no cell outline or pin, so the wires stay as routed.
VT_SETUP_MARGIN ?= 20
VT_INPUTS = $(LAST_REPAIR_DB) $(STAGE_SCRIPTS) flow/eco_extract.tcl flow/vt_recovery.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF)
.PHONY: vt-recovery
vt-recovery: $(VT_DB)

$(FLOW_DIR)/vt.hash: $(LAST_REPAIR_DB) FORCE
	$(call stamp,$(VT_INPUTS),$(VT_SETUP_MARGIN) $(FLOW_THREADS))

$(VT_DB): $(FLOW_DIR)/vt.hash
	@echo "flow: threshold voltage recovery on the routed design"
	@rm -f $@
	EXTRACT_DB=$(LAST_REPAIR_DB) EXTRACT_SPEF=$(FLOW_DIR)/5_5_vt.spef $(OPENROAD) -log $(LOG_DIR)/5_5_vt_extract.log flow/eco_extract.tcl
	VT_INPUT=$(LAST_REPAIR_DB) VT_SPEF=$(FLOW_DIR)/5_5_vt.spef VT_OUTPUT=$@ VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
	  $(OPENROAD) -log $(LOG_DIR)/5_5_vt.log flow/vt_recovery.tcl

$(FINAL_DB): $(FLOW_DIR)/final.hash
	@echo "flow: fill and final database"
	@rm -f $@
	$(OPENROAD) -log $(LOG_DIR)/6_final.log flow/finish.tcl

$(FINAL_GDS): $(FLOW_DIR)/gds.hash
	@echo "flow: GDS"
	@rm -f $@
	$(PYTHON_EXE) flow/stream.py > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	@tail -3 $(LOG_DIR)/6_gds.log

# Write each corner's views in a session of its own, since a session with several corners gives every view the slow clock-to-output
$(VIEWS_DIR)/views.done: $(FLOW_DIR)/views.hash
	@echo "flow: hand-off views"
	@rm -f $@
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=abstract $(OPENROAD) -log $(LOG_DIR)/7_views_abstract.log flow/views.tcl
	python3 flow/abstract.py $(VIEWS_DIR)/$(DESIGN_TOP).abstract.lef $(VIEWS_DIR)/$(DESIGN_TOP).lef
	VIEW_CORNER=shift $(OPENROAD) -log $(LOG_DIR)/7_views_shift.log flow/views.tcl
	@mkdir -p $(VIEWS_DIR)/pcs
	cp $(PCS_VIEWS) $(VIEWS_DIR)/pcs/
	@for corner in $(VIEW_CORNERS); do \
	  echo "flow: views at $$corner"; \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(LOG_DIR)/7_views_$$corner.log flow/views.tcl || exit 1; \
	  python3 flow/timing_model.py $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.base.lib $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.arcs \
	    $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib $(VIEWS_DIR)/$(DESIGN_TOP)_$${corner}_early.lib || exit 1; \
	done
	@touch $@

# Picture of the routed cells for the README, without fill and power grid
FINAL_DEF ?= $(FLOW_DIR)/6_final.def
LAYOUT_PICTURE ?= $(REPORT_DIR)/6_final_cells.png
.PHONY: layout-picture
layout-picture:
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	$(PYTHON_EXE) flow/layout_picture.py $(FINAL_DEF) $(LAYOUT_PICTURE)

# Hold buffers by endpoint class, on any stage's database
HOLD_DB ?= $(FINAL_DB)
.PHONY: hold-table hold-table-bad
hold-table:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(REPORT_DIR)/hold_table_$(basename $(notdir $(HOLD_DB))).txt \
	  $(OPENROAD) -log $(LOG_DIR)/hold_table.log flow/hold_table.tcl

# Show the table failing on a missing database and on one without hold buffers
hold-table-bad:
	@mkdir -p $(LOG_DIR)
	@for database in $(FLOW_DIR)/missing.odb $(SCAN_DB); do \
	  if HOLD_DB=$$database $(OPENROAD) -log $(LOG_DIR)/hold_table_bad.log flow/hold_table.tcl > /dev/null 2>&1; then \
	    echo "hold-table-bad: the table passed $$database"; exit 1; \
	  fi; \
	  grep "^hold_table: FAIL" $(LOG_DIR)/hold_table_bad.log || { echo "hold-table-bad: no FAIL line for $$database"; exit 1; }; \
	done
	@echo "hold-table-bad: the table failed on both databases, as it should"
