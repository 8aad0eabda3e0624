# ECO 1 of release 1.0: STATUS replay and window_full bits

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

# Layout: the edit on release 1.0's final database, a local route of the touched nets, repair and fill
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
