# ECO 1 of release 1.0: STATUS replay and window_full bits

# The own checks and views of the ECO run in a second make pointed at build/eco1, which leaves these rules out
ifneq ($(ECO1_SUBMAKE),1)

ECO1_DIR ?= build/eco1
ECO1_SRC ?= $(ECO1_DIR)/src
ECO1_CONFIG ?= signoff/cxl_ll_eco1.toml
ECO1_PATCHES = eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_DESIGN = $(ECO1_SRC)/design.json
ECO1_SYNTH = $(ECO1_DIR)/1_synth.v

.PHONY: eco1-src eco1-synth eco1-bench

eco1-src: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH)

$(ECO1_DIR)/src.hash: FORCE
	$(call stamp,$(ECO1_PATCHES) eco/design_copy.py design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv),)

# Copy the frozen sources and apply the patches
$(ECO1_DESIGN): $(ECO1_DIR)/src.hash
	@echo "eco1: patched copy of the sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 eco/design_copy.py design.json $(ECO1_SRC) > $@.part
	mv $@.part $@

$(ECO1_DIR)/synth.hash: $(ECO1_DESIGN) FORCE
	$(call stamp,eco/eco1_rtl.patch $(wildcard rtl/*.sv) flow/synth.tcl $(MACRO_LIBS),$(DESIGN_TOP) $(CLOCK_PERIOD_PS))

# Synthesize the patched copy with the release's script
$(ECO1_SYNTH): $(ECO1_DIR)/synth.hash
	@echo "eco1: synthesis of the patched copy"
	@rm -f $@
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))" \
	  SYNTH_NETLIST=$@ REPORT_DIR=$(ECO1_DIR)/reports yosys -q -l $(ECO1_DIR)/logs/1_synth.log -c flow/synth.tcl

# Lock, design and bench of the ECO configuration on the patched copy
eco1-bench: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# Layout: the edit on release 1.0's final database, a local route of the touched nets, timing repair on the extracted
# wires and fill
ECO1_START ?= $(FLOW_DIR)/6_final.odb
ECO1_PLACED = $(ECO1_DIR)/5_1_placed.odb
ECO1_NETS = $(ECO1_DIR)/route_nets.txt
ECO1_CHAINS_START ?= $(REPORT_DIR)/3_scan_chains.txt
ECO1_CHAINS = $(ECO1_DIR)/reports/3_scan_chains.txt
export ECO1_DIR ECO1_START ECO1_PLACED ECO1_NETS ECO1_CHAINS_START ECO1_CHAINS

.PHONY: eco1-placed
eco1-placed: $(ECO1_PLACED)

$(ECO1_DIR)/placed.hash: $(ECO1_START) FORCE
	$(call stamp,$(ECO1_START) $(ECO1_CHAINS_START) eco/eco1_edit.py $(STAGE_SCRIPTS) $(MACRO_LIBS) $(MACRO_LIBS_FF),$(FLOW_THREADS))

$(ECO1_PLACED): $(ECO1_DIR)/placed.hash
	@echo "eco1: netlist edit and placement"
	@rm -f $@
	@mkdir -p $(ECO1_DIR)/logs
	set -o pipefail; $(OPENROAD_PYTHON) eco/eco1_edit.py 2>&1 | tee $(ECO1_DIR)/logs/5_1_edit.log

ECO1_ROUTED = $(ECO1_DIR)/5_2_route.odb
ECO1_FINAL = $(ECO1_DIR)/6_final.odb
ECO1_GDS = $(ECO1_DIR)/6_final.gds
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_OUT ?= build/signoff/eco1
ECO1_RELEASE_VIEWS ?= $(VIEWS_DIR)

# The release's stage variables, pointed at the ECO's folder
ECO1_FLOW_VARS = FLOW_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_DIR)/reports LOG_DIR=$(ECO1_DIR)/logs \
  FINAL_DB=$(ECO1_FINAL) FINAL_GDS=$(ECO1_GDS) VIEWS_DIR=$(ECO1_VIEWS) CHECKS_DIR=$(ECO1_DIR)/checks \
  SCAN_DB=$(ECO1_FINAL) SCAN_REPORT=$(ECO1_CHAINS) SCAN_SIM_NETLIST=$(ECO1_DIR)/6_final.v \
  FINAL_NETLIST=$(ECO1_DIR)/6_final.v LAYOUT_DB=$(ECO1_FINAL) FINAL_DEF=$(ECO1_DIR)/6_final.def \
  SIGNOFF_OUT=$(ECO1_OUT) ECO1_RELEASE_VIEWS=$(VIEWS_DIR) ECO1_SUBMAKE=1

$(ECO1_DIR)/route.hash: $(ECO1_PLACED) FORCE
	$(call stamp,$(ECO1_PLACED) $(ECO1_NETS) eco/route_nets.sh eco/group_nets.py eco/local_route.py eco/compare_wires.py,$(ECO1_ROUTE_THREADS))

# Route the touched nets in a window of their own and splice them into the database
# Held nets that the new cells block are named by the first attempt and routed with the touched nets in the next.
ECO1_ROUTE_THREADS ?= 8
$(ECO1_ROUTED): $(ECO1_DIR)/route.hash
	@echo "eco1: local route of the touched nets"
	@rm -f $@
	set -o pipefail; ECO1_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) eco/route_nets.sh $(ECO1_PLACED) $(ECO1_NETS) $@ $(ECO1_DIR)/route \
	  | tee $(ECO1_DIR)/logs/5_2_route.log

# Time both modes on the extracted wires and repair an endpoint under the margins, which are 0 ps: the ECO changes no
# more of release 1.0 than a miss needs
ECO1_REPAIRED = $(ECO1_DIR)/5_3_repair.odb
ECO1_REPAIR_SETUP_MARGIN ?= 0
ECO1_REPAIR_HOLD_MARGIN ?= 0
ECO1_REPAIR_SCRIPTS = eco/eco1_repair.sh eco/eco1_repair.tcl eco/route_nets.sh eco/group_nets.py eco/local_route.py eco/compare_wires.py flow/eco_extract.tcl

$(ECO1_DIR)/repair.hash: $(ECO1_ROUTED) FORCE
	$(call stamp,$(ECO1_ROUTED) $(ECO1_REPAIR_SCRIPTS) $(STAGE_SCRIPTS) $(SDC_FILES) $(SHIFT_SDC) $(MACRO_LIBS) $(MACRO_LIBS_FF),$(ECO1_REPAIR_SETUP_MARGIN) $(ECO1_REPAIR_HOLD_MARGIN) $(FLOW_THREADS) $(ECO1_ROUTE_THREADS))

$(ECO1_REPAIRED): $(ECO1_DIR)/repair.hash
	@echo "eco1: timing repair on the extracted wires"
	@rm -f $@
	set -o pipefail; ECO1_REPAIR_SETUP_MARGIN=$(ECO1_REPAIR_SETUP_MARGIN) ECO1_REPAIR_HOLD_MARGIN=$(ECO1_REPAIR_HOLD_MARGIN) \
	  ECO1_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) eco/eco1_repair.sh $(ECO1_ROUTED) $@ $(ECO1_DIR)/repair | tee $(ECO1_DIR)/logs/5_3_repair.log

# Show the repair at work: with a hold margin of 6 ps, which endpoints of release 1.0 at 4.3 ps miss, it must add
# cells, route their nets locally and meet timing on the extracted wires, in a folder of its own
ECO1_REPAIR_BAD_DIR = $(ECO1_DIR)/repair_bad
.PHONY: eco1-repair-bad
eco1-repair-bad: $(ECO1_ROUTED)
	@mkdir -p $(ECO1_REPAIR_BAD_DIR)
	set -o pipefail; ECO1_REPAIR_SETUP_MARGIN=0 ECO1_REPAIR_HOLD_MARGIN=6 ECO1_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) \
	  eco/eco1_repair.sh $(ECO1_ROUTED) $(ECO1_REPAIR_BAD_DIR)/5_3_repair.odb $(ECO1_REPAIR_BAD_DIR)/work \
	  | tee $(ECO1_REPAIR_BAD_DIR)/run.log
	@if grep -q "^No cell added or changed" $(ECO1_REPAIR_BAD_DIR)/run.log; then \
	  echo "eco1-repair-bad: the repair left endpoints under a 6 ps hold margin alone"; exit 1; \
	fi
	@grep -E "^Repair of the (func|shift) mode added [1-9]" $(ECO1_REPAIR_BAD_DIR)/run.log \
	  || { echo "eco1-repair-bad: the repair added no cell"; exit 1; }
	@echo "eco1-repair-bad: the repair added cells for the endpoints under the margin, routed them and met timing after"

.PHONY: eco1-route eco1-repair eco1-final eco1-gds eco1-views eco1-signoff eco1-checks check-abstract-eco1 check-abstract-eco1-bad
eco1-route: $(ECO1_ROUTED)
eco1-repair: $(ECO1_REPAIRED)
eco1-final: $(ECO1_FINAL)
eco1-gds: $(ECO1_GDS)

$(ECO1_DIR)/final.hash: $(ECO1_REPAIRED) FORCE
	$(call stamp,$(ECO1_REPAIRED) flow/finish.tcl $(STAGE_SCRIPTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LIBS_FF),)

# Fill, netlist, DEF, parasitics and drop with the release's finishing script
$(ECO1_FINAL): $(ECO1_DIR)/final.hash
	@echo "eco1: fill and final database"
	@rm -f $@
	SHIFT_ECO_DB=$(ECO1_REPAIRED) FINAL_DB=$@ FLOW_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_DIR)/reports \
	  $(OPENROAD) -log $(ECO1_DIR)/logs/6_final.log flow/finish.tcl

$(ECO1_DIR)/gds.hash: $(ECO1_FINAL) FORCE
	$(call stamp,$(ECO1_FINAL) flow/stream.py $(MACRO_LEFS),)

$(ECO1_GDS): $(ECO1_DIR)/gds.hash
	@echo "eco1: GDS"
	@rm -f $@
	FLOW_DIR=$(ECO1_DIR) FINAL_GDS=$@ $(PYTHON_EXE) flow/stream.py > $(ECO1_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/6_gds.log; exit 1; }
	@tail -3 $(ECO1_DIR)/logs/6_gds.log

# Views with the release's view scripts; the final database is made above and is not remade from the release's stages
eco1-views: $(ECO1_FINAL)
	$(MAKE) views $(ECO1_FLOW_VARS) -o $(ECO1_FINAL)

# The ECO's abstract must equal release 1.0's pin for pin, so that the top level places it without change
check-abstract-eco1:
	python3 scripts/check_abstract.py $(ECO1_RELEASE_VIEWS)/$(DESIGN_TOP).lef $(ECO1_VIEWS)/$(DESIGN_TOP).lef

# Show the comparison failing on a copy of the ECO's abstract with cache_tx_data[0] moved 0.5 um west
check-abstract-eco1-bad:
	@mkdir -p $(ECO1_DIR)/checks/abstract_bad
	perl -pe '$$pin = 1 if /^  PIN cache_tx_data\[0\]$$/; $$pin = 0 if /^  END cache_tx_data\[0\]$$/;' \
	  -e 'if ($$pin && /^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;/) { $$_ = sprintf("%s%.3f %s %.3f %s ;\n", $$1, $$2 - 0.5, $$3, $$4 - 0.5, $$5) }' \
	  $(ECO1_VIEWS)/$(DESIGN_TOP).lef > $(ECO1_DIR)/checks/abstract_bad/$(DESIGN_TOP).lef
	@if cmp -s $(ECO1_VIEWS)/$(DESIGN_TOP).lef $(ECO1_DIR)/checks/abstract_bad/$(DESIGN_TOP).lef; then \
	  echo "check-abstract-eco1-bad: the copy did not change"; exit 1; \
	fi
	@set -o pipefail; if python3 scripts/check_abstract.py $(ECO1_RELEASE_VIEWS)/$(DESIGN_TOP).lef $(ECO1_DIR)/checks/abstract_bad/$(DESIGN_TOP).lef \
	    | tee $(ECO1_DIR)/checks/abstract_bad/run.log; then \
	  echo "check-abstract-eco1-bad: the comparison passed a moved pin"; exit 1; \
	elif grep -q "cache_tx_data\[0\] has" $(ECO1_DIR)/checks/abstract_bad/run.log && grep -q "FAIL pin shapes: 1 of" $(ECO1_DIR)/checks/abstract_bad/run.log; then \
	  echo "check-abstract-eco1-bad: the comparison failed on the moved pin, as it should"; \
	else \
	  echo "check-abstract-eco1-bad: the comparison failed for another reason"; exit 1; \
	fi

# Sign-off of the ECO and the own checks on its final database
eco1-signoff: $(ECO1_GDS) eco1-views
	signoff run $(ECO1_CONFIG) --out $(ECO1_OUT)

# The ECO keeps release 1.0's floorplan, which check-floorplan reads beside the database that it checks
eco1-checks:
	ln -sfn $(abspath $(FLOORPLAN_DB)) $(ECO1_DIR)/2_floorplan.odb
	@status=0; \
	$(MAKE) -j1 -k $(SIGNOFF_CHECKS) $(ECO1_FLOW_VARS) -o $(ECO1_FINAL) || status=1; \
	$(MAKE) check-abstract-eco1 || status=1; \
	exit $$status

endif
