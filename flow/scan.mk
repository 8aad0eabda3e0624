# Scan chains of cxl_ll, stitched on the placed database

# Scan
export SCAN_CHAINS ?= 16
export SCAN_DB ?= $(FLOW_DIR)/3_scan.odb
SCAN_REPORT ?= $(REPORT_DIR)/3_scan_chains.txt
SCAN_SIM_NETLIST ?= $(FLOW_DIR)/3_scan.v
SCAN_INPUTS = $(PLACE_DB) flow/scan_stitch.py

.PHONY: scan scan-shift-sim scan-shift-sim-bad check-scan-chains-bad

scan: $(SCAN_DB)

$(FLOW_DIR)/scan.hash: $(PLACE_DB) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_CHAINS))

# The stage also writes the netlist 3_scan.v and the chain report
$(SCAN_DB): $(FLOW_DIR)/scan.hash
	@echo "flow: scan chains"
	@rm -f $@
	set -o pipefail; $(OPENROAD_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOG_DIR)/3_scan.log

# Shift every chain of a netlist against the chain report
scan-shift-sim: $(SCAN_DB)
	set -o pipefail; python3 scripts/scan_shift_sim.py $(SCAN_SIM_NETLIST) $(SCAN_REPORT) $(FLOW_DIR)/scan_sim 2>&1 | tee $(LOG_DIR)/scan_shift_sim.log

# Break chain 7 in a copy: its second flip-flop takes the chain's input, so the first drops out of the chain
$(FLOW_DIR)/bad_scan.odb: $(SCAN_DB)
	@printf '%s\n' 'read_db $(SCAN_DB)' \
	  'set block [ord::get_db_block]' \
	  'proc scan_load {net} { foreach iterm [$$net getITerms] { if {[[$$iterm getMTerm] getName] eq "SI"} { return $$iterm } } }' \
	  'set buffer [[lindex [[[$$block findBTerm {scan_in[7]}] getNet] getITerms] 0] getInst]' \
	  'set head [[$$buffer findITerm Y] getNet]' \
	  'set first [[scan_load $$head] getInst]' \
	  'set second [scan_load [[$$first findITerm QN] getNet]]' \
	  '$$second disconnect' \
	  '$$second connect $$head' \
	  'puts "bad_scan: [[$$second getInst] getName] follows the scan_in\[7\] buffer, [$$first getName] is left out"' \
	  'write_db $(FLOW_DIR)/bad_scan.odb' \
	  'write_verilog $(FLOW_DIR)/bad_scan.v' > $(FLOW_DIR)/bad_scan.tcl
	$(OPENROAD) -log $(LOG_DIR)/bad_scan.log $(FLOW_DIR)/bad_scan.tcl

# Show the shift simulation failing on the broken chain
scan-shift-sim-bad: $(FLOW_DIR)/bad_scan.odb
	@if python3 scripts/scan_shift_sim.py $(FLOW_DIR)/bad_scan.v $(SCAN_REPORT) $(FLOW_DIR)/scan_sim_bad 2>&1 | tee $(LOG_DIR)/scan_shift_sim_bad.log; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "scan-shift-sim-bad: the simulation passed a broken chain"; exit 1; \
	else \
	  echo "scan-shift-sim-bad: the simulation failed on the broken chain, as it should"; \
	fi

# End chain of a synchronizer's first stage (a register named meta) on that stage in a copy
$(FLOW_DIR)/bad_scan_end.odb: $(SCAN_DB)
	@printf '%s\n' 'read_db $(SCAN_DB)' \
	  'set block [ord::get_db_block]' \
	  'proc scan_load {net} { foreach iterm [$$net getITerms] { if {[[$$iterm getMTerm] getName] eq "SI"} { return $$iterm } }; return "" }' \
	  'foreach inst [$$block getInsts] { if {[string match {*_sync.meta*} [$$inst getName]]} { set stage $$inst; break } }' \
	  'set before [[$$stage findITerm SI] getNet]' \
	  'set after [scan_load [[$$stage findITerm QN] getNet]]' \
	  '$$after disconnect' \
	  '$$after connect $$before' \
	  'set inst [$$after getInst]' \
	  'while {[set next [scan_load [[$$inst findITerm QN] getNet]]] ne ""} { set inst [$$next getInst] }' \
	  'set tail [[$$inst findITerm QN] getNet]' \
	  'foreach iterm [$$tail getITerms] { if {[string match {scan_out*_buffer} [[$$iterm getInst] getName]]} { set port_load $$iterm } }' \
	  '$$port_load disconnect' \
	  '[$$stage findITerm SI] disconnect' \
	  '[$$stage findITerm SI] connect $$tail' \
	  '$$port_load connect [[$$stage findITerm QN] getNet]' \
	  'puts "bad_scan_end: [[$$port_load getInst] getName] now follows [$$stage getName], after [$$inst getName]"' \
	  'write_db $(FLOW_DIR)/bad_scan_end.odb' > $(FLOW_DIR)/bad_scan_end.tcl
	$(OPENROAD) -log $(LOG_DIR)/bad_scan_end.log $(FLOW_DIR)/bad_scan_end.tcl

# Show the chain checks failing on both copies
check-scan-chains-bad: $(FLOW_DIR)/bad_scan.odb $(FLOW_DIR)/bad_scan_end.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/bad_scan.odb $(FLOORPLAN_DB); then \
	  echo "check-scan-chains-bad: the check passed a broken chain"; exit 1; \
	else \
	  echo "check-scan-chains-bad: the check failed on the broken chain, as it should"; \
	fi
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/bad_scan_end.odb $(FLOORPLAN_DB) > $(LOG_DIR)/check_scan_end_bad.log 2>&1; \
	  grep "check_floorplan: .* scan\|misses" $(LOG_DIR)/check_scan_end_bad.log; \
	  if grep -q "FAIL scan chain ends" $(LOG_DIR)/check_scan_end_bad.log; then \
	    echo "check-scan-chains-bad: the check failed on the chain that ends on a synchronizer, as it should"; \
	  else \
	    echo "check-scan-chains-bad: the check passed a chain that ends on a synchronizer"; exit 1; \
	  fi
