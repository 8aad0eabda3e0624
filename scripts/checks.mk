# Own checks of cxl_ll: four-state reset simulation, layout metrics and the forwarded clock

CHECKS_DIR ?= $(FLOW_DIR)/checks
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
LAYOUT_DB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_OUT ?= build/signoff/full

.PHONY: xcheck xcheck-synth xcheck-final xcheck-bad layout-metrics layout-metrics-bad layout-metrics-ir-bad check-clock-out check-clock-out-bad

# No control output unknown after reset, on the RTL and the netlists
xcheck:
	python3 scripts/xcheck_sim.py --work $(CHECKS_DIR)/xcheck_rtl

xcheck-synth:
	python3 scripts/xcheck_sim.py --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/xcheck_synth

xcheck-final:
	python3 scripts/xcheck_sim.py --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/xcheck_final

# Show the check failing on a copy of the transmit ingress buffer whose ready has no reset
xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/xcheck_bad
	sed "/in_ready <= 1'b0;/d" rtl/cxl_tx_ingress.sv > $(CHECKS_DIR)/xcheck_bad/cxl_tx_ingress.sv
	@if cmp -s rtl/cxl_tx_ingress.sv $(CHECKS_DIR)/xcheck_bad/cxl_tx_ingress.sv; then \
	  echo "xcheck-bad: the reset of in_ready was not found"; exit 1; \
	fi
	@set -o pipefail; if python3 scripts/xcheck_sim.py --work $(CHECKS_DIR)/xcheck_bad \
	    --replace rtl/cxl_tx_ingress.sv=$(CHECKS_DIR)/xcheck_bad/cxl_tx_ingress.sv | tee $(CHECKS_DIR)/xcheck_bad/run.log; then \
	  echo "xcheck-bad: the check passed a ready output with no reset"; exit 1; \
	elif grep -q "FAIL cache_tx_ready" $(CHECKS_DIR)/xcheck_bad/run.log; then \
	  echo "xcheck-bad: the check failed on the ready output with no reset, as it should"; \
	else \
	  echo "xcheck-bad: the check failed for another reason"; exit 1; \
	fi

# ring_out_valid at 0 through a ring reset from any start state, on the RTL
.PHONY: check-ring-reset check-ring-reset-bad
check-ring-reset:
	python3 scripts/check_ring_reset.py --work $(CHECKS_DIR)/ring_reset

# Show the proof failing on a copy of the ring node whose ring_out_valid has no reset
check-ring-reset-bad:
	rm -rf $(CHECKS_DIR)/ring_reset_bad
	mkdir -p $(CHECKS_DIR)/ring_reset_bad/rtl
	cp rtl/cxl_ring_node.sv $(CHECKS_DIR)/ring_reset_bad/rtl/
	patch -s -d $(CHECKS_DIR)/ring_reset_bad -p1 < tests/faults/ring_out_valid_reset.patch
	@set -o pipefail; if python3 scripts/check_ring_reset.py --work $(CHECKS_DIR)/ring_reset_bad \
	    --replace rtl/cxl_ring_node.sv=$(CHECKS_DIR)/ring_reset_bad/rtl/cxl_ring_node.sv | tee $(CHECKS_DIR)/ring_reset_bad/run.log; then \
	  echo "check-ring-reset-bad: the proof passed a ring_out_valid with no reset"; exit 1; \
	elif grep -q "FAIL ring_out_valid is 1" $(CHECKS_DIR)/ring_reset_bad/run.log; then \
	  echo "check-ring-reset-bad: the proof failed on the ring_out_valid with no reset, as it should"; \
	else \
	  echo "check-ring-reset-bad: the proof failed for another reason"; exit 1; \
	fi

# Clock offsets of each port register cluster at SS and FF, and the series delays that could trim them
.PHONY: port-clusters
port-clusters:
	python3 scripts/port_clusters.py $(SIGNOFF_OUT) --out $(CHECKS_DIR)/port_clusters

# Utilization, SLVT share, IR drop at the PCS pins and clock arrival at the port registers
layout-metrics:
	$(OPENROAD_PYTHON) scripts/layout_metrics.py $(LAYOUT_DB) $(SIGNOFF_OUT)

# Show the metrics failing on a copy of the placed design with 40% of its cells turned to SLVT
layout-metrics-bad: $(PLACE_DB)
	@mkdir -p $(CHECKS_DIR)/metrics_bad $(LOG_DIR)
	@printf '%s\n' 'read_db $(PLACE_DB)' \
	  'set cells 0' \
	  'foreach inst [[ord::get_db_block] getInsts] { incr cells [expr {[[$$inst getMaster] getType] eq "CORE"}] }' \
	  'set swapped 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {$$swapped >= 0.4 * $$cells} break' \
	  '  set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL]]' \
	  '  if {$$master ne "NULL" && [$$master getType] eq "CORE" && $$master ne [$$inst getMaster]} { $$inst swapMaster $$master; incr swapped }' \
	  '}' \
	  'puts "layout-metrics-bad: $$swapped of $$cells cells turned to SLVT"' \
	  'write_db $(CHECKS_DIR)/metrics_bad/slvt.odb' > $(CHECKS_DIR)/metrics_bad/slvt.tcl
	$(OPENROAD) -log $(LOG_DIR)/metrics_bad.log $(CHECKS_DIR)/metrics_bad/slvt.tcl
	@set -o pipefail; if $(OPENROAD_PYTHON) scripts/layout_metrics.py $(CHECKS_DIR)/metrics_bad/slvt.odb | tee $(CHECKS_DIR)/metrics_bad/run.log; then \
	  echo "layout-metrics-bad: the metrics passed a design with 40% SLVT"; exit 1; \
	elif grep -q "FAIL SLVT share" $(CHECKS_DIR)/metrics_bad/run.log; then \
	  echo "layout-metrics-bad: the SLVT share failed on the copy, as it should"; \
	else \
	  echo "layout-metrics-bad: the metrics failed, but not on the SLVT share"; exit 1; \
	fi

# Show the PCS current failing on a copy of sign-off's ir tables with every M6 to M7 current halved
layout-metrics-ir-bad:
	@mkdir -p $(CHECKS_DIR)/metrics_ir_bad/ir
	cp $(SIGNOFF_OUT)/report.json $(CHECKS_DIR)/metrics_ir_bad/
	cp $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(CHECKS_DIR)/metrics_ir_bad/ir/
	@for net in VDD VSS; do \
	  awk -F, -v OFS=, '($$1 == "M6" && $$4 == "M7") || ($$1 == "M7" && $$4 == "M6") { $$7 = $$7 / 2 } { print }' \
	    $(SIGNOFF_OUT)/ir/$$net.current.csv > $(CHECKS_DIR)/metrics_ir_bad/ir/$$net.current.csv || exit 1; \
	done
	@set -o pipefail; if $(OPENROAD_PYTHON) scripts/layout_metrics.py $(LAYOUT_DB) $(CHECKS_DIR)/metrics_ir_bad | tee $(CHECKS_DIR)/metrics_ir_bad/run.log; then \
	  echo "layout-metrics-ir-bad: the metrics passed a PCS that draws half its current"; exit 1; \
	elif grep -q "FAIL PCS current on VDD" $(CHECKS_DIR)/metrics_ir_bad/run.log && grep -q "FAIL PCS current on VSS" $(CHECKS_DIR)/metrics_ir_bad/run.log; then \
	  echo "layout-metrics-ir-bad: the PCS current failed on the copy, as it should"; \
	else \
	  echo "layout-metrics-ir-bad: the metrics failed, but not on the PCS current"; exit 1; \
	fi

# Lead of link_clk_out over the link clock registers at SS and FF, against the interface specification
check-clock-out:
	python3 scripts/check_clock_out.py --netlist $(FINAL_NETLIST) --signoff $(SIGNOFF_OUT) --work $(CHECKS_DIR)/clock_out

# Show the check failing against a copy of the specification whose insertion delays are 50 ps longer
check-clock-out-bad:
	@mkdir -p $(CHECKS_DIR)/clock_out_bad
	perl -pe 'if ($$row) { s/^(\s+- )(\d+)$$/$$1 . ($$2 + 50)/e; $$row = 0 } $$row = 1 if /^\s+\* - (SS|FF)$$/' \
	  doc/interface.rst > $(CHECKS_DIR)/clock_out_bad/interface.rst
	@if cmp -s doc/interface.rst $(CHECKS_DIR)/clock_out_bad/interface.rst; then \
	  echo "check-clock-out-bad: no insertion delay was found to shift"; exit 1; \
	fi
	@set -o pipefail; if python3 scripts/check_clock_out.py --netlist $(FINAL_NETLIST) --signoff $(SIGNOFF_OUT) \
	    --spec $(CHECKS_DIR)/clock_out_bad/interface.rst --work $(CHECKS_DIR)/clock_out_bad | tee $(CHECKS_DIR)/clock_out_bad/run.log; then \
	  echo "check-clock-out-bad: the check passed figures 50 ps off"; exit 1; \
	elif grep -q "FAIL lead at SS" $(CHECKS_DIR)/clock_out_bad/run.log && grep -q "FAIL lead at FF" $(CHECKS_DIR)/clock_out_bad/run.log \
	    && ! grep -q "FAIL inputs\|FAIL stated" $(CHECKS_DIR)/clock_out_bad/run.log; then \
	  echo "check-clock-out-bad: the lead failed at SS and FF against the shifted figures, as it should"; \
	else \
	  echo "check-clock-out-bad: the check failed for another reason"; exit 1; \
	fi

# Worst setup and hold slack at the PCS transmit and receive pins, in both modes at SS and FF, on a sign-off run's parasitics
# A figure for exit criterion (a), written to pcs_slack.txt; sign-off judges the slack itself.
pcs-slack:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/pcs_slack.txt
	@for mode in func shift; do for corner in SS FF; do \
	  test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "pcs-slack: no $$corner parasitics in $(SIGNOFF_OUT)"; exit 1; }; \
	  PCS_SLACK_DB=$(LAYOUT_DB) PCS_SLACK_CORNER=$$corner PCS_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  PCS_SLACK_SDC=constraints/cxl_ll_$$mode.sdc PCS_SLACK_MODE=$$mode PCS_SLACK_OUT=$(CHECKS_DIR)/pcs_slack.txt \
	    $(OPENROAD) -log $(CHECKS_DIR)/pcs_slack_$${mode}_$$corner.log scripts/pcs_slack.tcl > /dev/null || exit 1; \
	done; done
	@cat $(CHECKS_DIR)/pcs_slack.txt
	@test $$(grep -c . $(CHECKS_DIR)/pcs_slack.txt) -eq 16 || { echo "pcs-slack: expected 16 lines"; exit 1; }

# Timing models against the block's own timing of the same port paths
.PHONY: check-models check-models-bad
check-models:
	python3 scripts/check_models.py --views $(VIEWS_DIR) --work $(CHECKS_DIR)/models

# Show the check failing on a copy of the SS views whose early model is the late one, whose mem_rx_valid has no arc
# and whose cache_tx_valid keeps its constraints at 5 ps whatever the transition
check-models-bad:
	@rm -rf $(CHECKS_DIR)/models_bad && mkdir -p $(CHECKS_DIR)/models_bad/views
	ln -s $(abspath $(VIEWS_DIR))/cxl_ll.v $(abspath $(VIEWS_DIR))/cxl_ll_ss.spef $(CHECKS_DIR)/models_bad/views/
	perl -0pe 's/(pin\("mem_rx_valid"\) \{\n\s+direction : output;\n\s+capacitance : [\d.]+;\n)\s+timing\(\) \{.*?\n      \}\n/$$1/s;' \
	  -e 's{(pin\("cache_tx_valid"\) \{.*?\n    \}\n)}{$$1 =~ s/index_1\("[^"]*"\)/index_1("5.00000")/gr =~ s/values\("([^,"]+)[^"]*"\)/values("$$1")/gr}se' \
	  $(VIEWS_DIR)/cxl_ll_ss.lib > $(CHECKS_DIR)/models_bad/views/cxl_ll_ss.lib
	sed 's/^library (cxl_ll_ss)/library (cxl_ll_ss_early)/' $(CHECKS_DIR)/models_bad/views/cxl_ll_ss.lib > $(CHECKS_DIR)/models_bad/views/cxl_ll_ss_early.lib
	@if [ $$(grep -c 'values("[^,]*");' $(CHECKS_DIR)/models_bad/views/cxl_ll_ss.lib) -ne 4 ] \
	    || [ $$(grep -c 'timing()' $(CHECKS_DIR)/models_bad/views/cxl_ll_ss.lib) -ne $$(($$(grep -c 'timing()' $(VIEWS_DIR)/cxl_ll_ss.lib) - 1)) ]; then \
	  echo "check-models-bad: the arcs of mem_rx_valid or the constraints of cache_tx_valid were not found"; exit 1; \
	fi
	@set -o pipefail; if python3 scripts/check_models.py --views $(CHECKS_DIR)/models_bad/views --work $(CHECKS_DIR)/models_bad \
	    --corners ss | tee $(CHECKS_DIR)/models_bad/run.log; then \
	  echo "check-models-bad: the check passed a damaged model"; exit 1; \
	elif grep -q "FAIL arcs at ss" $(CHECKS_DIR)/models_bad/run.log && grep -q "FAIL figures at ss" $(CHECKS_DIR)/models_bad/run.log \
	    && grep -q " 320/20 ps: largest difference on inputs [-+][0-9.]* ps (cache_tx_valid " $(CHECKS_DIR)/models_bad/run.log \
	    && grep -q " 5/5 ps: largest difference on inputs [-+]0\.[0-9]* ps" $(CHECKS_DIR)/models_bad/run.log \
	    && ! grep -q "FAIL inputs\|FAIL block\|FAIL model" $(CHECKS_DIR)/models_bad/run.log; then \
	  echo "check-models-bad: the missing arc, the late early model and the constraints without transition failed, as they should"; \
	else \
	  echo "check-models-bad: the check failed for another reason"; exit 1; \
	fi

# Abstract pin for pin against the pin table of the release that the top level places
ABSTRACT_PINS ?= views/$(DESIGN_TOP)_pins.tsv
ABSTRACT_BAD_DIR = $(CHECKS_DIR)/abstract_bad

.PHONY: check-abstract check-abstract-bad abstract-pins

check-abstract:
	python3 scripts/check_abstract.py $(ABSTRACT_PINS) $(VIEWS_DIR)/$(DESIGN_TOP).lef

# Show the check failing on a copy of the abstract with cache_tx_data[0] moved 0.5 um west
check-abstract-bad:
	@mkdir -p $(ABSTRACT_BAD_DIR)
	perl -pe '$$pin = 1 if /^  PIN cache_tx_data\[0\]$$/; $$pin = 0 if /^  END cache_tx_data\[0\]$$/;' \
	  -e 'if ($$pin && /^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;/) { $$_ = sprintf("%s%.3f %s %.3f %s ;\n", $$1, $$2 - 0.5, $$3, $$4 - 0.5, $$5) }' \
	  $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(ABSTRACT_BAD_DIR)/$(DESIGN_TOP).lef
	@if cmp -s $(VIEWS_DIR)/$(DESIGN_TOP).lef $(ABSTRACT_BAD_DIR)/$(DESIGN_TOP).lef; then \
	  echo "check-abstract-bad: cache_tx_data[0] was not found"; exit 1; \
	fi
	@set -o pipefail; if python3 scripts/check_abstract.py $(ABSTRACT_PINS) $(ABSTRACT_BAD_DIR)/$(DESIGN_TOP).lef \
	    | tee $(ABSTRACT_BAD_DIR)/run.log; then \
	  echo "check-abstract-bad: the check passed a moved pin"; exit 1; \
	elif grep -q "^check_abstract: cache_tx_data\[0\] has" $(ABSTRACT_BAD_DIR)/run.log \
	    && grep -q "^check_abstract: FAIL pin shapes: 1 of" $(ABSTRACT_BAD_DIR)/run.log \
	    && [ $$(grep -c "^check_abstract: FAIL " $(ABSTRACT_BAD_DIR)/run.log) -eq 1 ]; then \
	  echo "check-abstract-bad: the check failed on the moved pin alone, as it should"; \
	else \
	  echo "check-abstract-bad: the check failed for another reason"; exit 1; \
	fi

# Write the pin table again from a released abstract, as ABSTRACT_REFERENCE=path ABSTRACT_RELEASE=1.1
abstract-pins:
	@if [ -z "$(ABSTRACT_REFERENCE)" ] || [ -z "$(ABSTRACT_RELEASE)" ]; then \
	  echo "abstract-pins: name the released abstract and its release, as ABSTRACT_REFERENCE=path ABSTRACT_RELEASE=1.1"; exit 1; \
	fi
	python3 scripts/abstract_pins.py $(ABSTRACT_REFERENCE) --release $(ABSTRACT_RELEASE) --out $(ABSTRACT_PINS)

# Integration of the abstract and timing models into a small top, as the controller's owner will do it
# Flip-flops on every channel and ring port, power grid, route, extraction and timing at SS and FF against the notes.
CHECK_TOP_NOTES ?= doc/integration.rst
CHECK_TOP_THREADS ?= 4
CHECK_TOP = python3 scripts/check_top.py --views $(VIEWS_DIR) --notes $(CHECK_TOP_NOTES) --platform $(PLATFORM_DIR) \
  --threads $(CHECK_TOP_THREADS)
TOP_BAD_DIR = $(CHECKS_DIR)/top_bad

.PHONY: check-top check-top-bad check-top-tree-bad check-top-reset-bad

check-top:
	$(CHECK_TOP) --out $(CHECKS_DIR)/top

# Show the check failing on a copy of the abstract with cache_tx_data[0] 0.5 um inside the north edge and a 2 um hole
# in the M3 obstruction. A run on the abstract as written gives the failures that the copy may share, and any other
# failure of the copy must name the moved pin.
check-top-bad:
	@mkdir -p $(TOP_BAD_DIR)
	@printf '%s\n' \
	  '$$pin = 1 if /^\s*PIN cache_tx_data\[0\]\s*$$/;' \
	  '$$pin = 0 if /^\s*END cache_tx_data\[0\]\s*$$/;' \
	  'if ($$pin && /^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;/) {' \
	  '  $$_ = sprintf("%s%s %.3f %s %.3f ;\n", $$1, $$2, $$3 - 0.5, $$4, $$5 - 0.5);' \
	  '  $$moved = 1;' \
	  '}' \
	  '$$obs = 1 if /^\s*OBS\s*$$/;' \
	  '$$layer = $$1 if $$obs && /^\s*LAYER (\S+) ;/;' \
	  'if ($$layer eq "M3" && !$$hole && /^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;/) {' \
	  '  ($$lead, $$left, $$bottom, $$right, $$top) = ($$1, $$2, $$3, $$4, $$5);' \
	  '  ($$x, $$y) = (int(($$left + $$right) / 2), int(($$bottom + $$top) / 2));' \
	  '  $$_ = join("", map { $$lead . join(" ", @$$_) . " ;\n" } [$$left, $$bottom, $$right, $$y - 1],' \
	  '    [$$left, $$y + 1, $$right, $$top], [$$left, $$y - 1, $$x - 1, $$y + 1], [$$x + 1, $$y - 1, $$right, $$y + 1]);' \
	  '  $$hole = "x " . ($$x - 1) . ".." . ($$x + 1) . " y " . ($$y - 1) . ".." . ($$y + 1);' \
	  '}' \
	  'END { print STDERR "$$hole\n" if $$moved && $$hole }' > $(TOP_BAD_DIR)/damage.pl
	perl -p $(TOP_BAD_DIR)/damage.pl $(VIEWS_DIR)/cxl_ll.lef > $(TOP_BAD_DIR)/cxl_ll.lef 2> $(TOP_BAD_DIR)/hole.txt
	@if ! grep -q '^x ' $(TOP_BAD_DIR)/hole.txt; then \
	  echo "check-top-bad: cache_tx_data[0] or the M3 obstruction was not found"; exit 1; \
	fi
	@echo "check-top-bad: reference run on the abstract as written, log $(TOP_BAD_DIR)/reference.log"
	-@$(CHECK_TOP) --out $(TOP_BAD_DIR)/reference > $(TOP_BAD_DIR)/reference.log 2>&1
	@test -f $(TOP_BAD_DIR)/reference/summary.txt || { echo "check-top-bad: the reference run wrote no summary"; exit 1; }
	@set -o pipefail; if $(CHECK_TOP) --abstract $(TOP_BAD_DIR)/cxl_ll.lef --out $(TOP_BAD_DIR)/damaged | tee $(TOP_BAD_DIR)/run.log; then \
	  echo "check-top-bad: the check passed a pin off the edge and a hole in M3"; exit 1; \
	fi; \
	hole=$$(cat $(TOP_BAD_DIR)/hole.txt); \
	others=$$(grep '^check_top: FAIL [^(]' $(TOP_BAD_DIR)/damaged/summary.txt | grep -v 'cache_tx_data.0' \
	  | grep -v '^check_top: FAIL obstruction M3:' | sed 's/^check_top: FAIL \([^:]*\):.*/\1/' \
	  | while read -r item; do grep -qF "check_top: FAIL $$item:" $(TOP_BAD_DIR)/reference/summary.txt || echo "$$item"; done); \
	if grep -q '^check_top: FAIL pin edges: 1 of .*cache_tx_data\[0\]' $(TOP_BAD_DIR)/run.log \
	    && grep -q '^check_top: FAIL obstruction M3:' $(TOP_BAD_DIR)/run.log \
	    && grep -qxF "M3 $$hole" $(TOP_BAD_DIR)/damaged/bare_areas.txt && [ -z "$$others" ]; then \
	  echo "check-top-bad: the check failed on the moved pin and the M3 hole ($$hole), as it should"; \
	else \
	  echo "check-top-bad: the check failed for another reason$${others:+: $$others}"; exit 1; \
	fi

# Show the check failing on a tree off by more than the stated tolerance: check-top's routed top timed again against a
# copy of the interface specification whose SS tolerance is 40 ps. Channel hold at SS must fail at the late end,
# and any other failure of the copy must be one that check-top's own run has as well.
TOP_TREE_BAD_DIR = $(CHECKS_DIR)/top_tree_bad
CHECK_TOP_RUN ?= $(CHECKS_DIR)/top

check-top-tree-bad:
	@rm -rf $(TOP_TREE_BAD_DIR) && mkdir -p $(TOP_TREE_BAD_DIR)
	@test -f $(CHECK_TOP_RUN)/summary.txt || { echo "check-top-tree-bad: no check-top run in $(CHECK_TOP_RUN)"; exit 1; }
	perl -pe 'if ($$row) { s/^(\s+- \+\/- )\d+(\.\d+)?$$/$${1}40/; $$row = 0 if /\+\/-/ } $$row = 1 if /^\s+\* - SS$$/' \
	  doc/interface.rst > $(TOP_TREE_BAD_DIR)/interface.rst
	@if ! grep -q '^\s*- +/- 40$$' $(TOP_TREE_BAD_DIR)/interface.rst; then \
	  echo "check-top-tree-bad: the SS tolerance was not found"; exit 1; \
	fi
	@set -o pipefail; if $(CHECK_TOP) --spec $(TOP_TREE_BAD_DIR)/interface.rst --top $(CHECK_TOP_RUN) \
	    --out $(TOP_TREE_BAD_DIR) | tee $(TOP_TREE_BAD_DIR)/run.log; then \
	  echo "check-top-tree-bad: the check passed a tree 40 ps off at SS"; exit 1; \
	fi; \
	others=$$(grep '^check_top: FAIL [^(]' $(TOP_TREE_BAD_DIR)/summary.txt \
	  | grep -v '^check_top: FAIL channel \(setup\|hold\) at SS, tree \(early\|late\):' \
	  | sed 's/^check_top: FAIL \([^:]*\):.*/\1/' \
	  | while read -r item; do grep -qF "check_top: FAIL $$item:" $(CHECK_TOP_RUN)/summary.txt || echo "$$item"; done); \
	if grep -q '^check_top: FAIL channel hold at SS, tree late: worst slack -' $(TOP_TREE_BAD_DIR)/run.log \
	    && grep -q '^check_top: PASS channel hold at SS: ' $(TOP_TREE_BAD_DIR)/run.log && [ -z "$$others" ]; then \
	  echo "check-top-tree-bad: channel hold at SS failed with the tree at the late end of 40 ps, as it should"; \
	else \
	  echo "check-top-tree-bad: the check failed for another reason$${others:+: $$others}"; exit 1; \
	fi

# Show the reset items failing: check-top's routed top timed again against a copy of the integration notes whose reset
# table allows 1 ps to each pin and 5 ps of transition there. Both resets must fail at SS and FF, and any other failure
# of the copy must be one that check-top's own run has as well.
TOP_RESET_BAD_DIR = $(CHECKS_DIR)/top_reset_bad

check-top-reset-bad:
	@rm -rf $(TOP_RESET_BAD_DIR) && mkdir -p $(TOP_RESET_BAD_DIR)
	@test -f $(CHECK_TOP_RUN)/summary.txt || { echo "check-top-reset-bad: no check-top run in $(CHECK_TOP_RUN)"; exit 1; }
	perl -pe '$$table = 1 if /^\.\. list-table:: Reset constraints at the top$$/; $$table = 0 if $$table && /^\S/ && !/^\.\./;' \
	  -e 'if ($$table) { s/^(\s+- )1000$$/$${1}1/; s/^(\s+- )320$$/$${1}5/ }' \
	  $(CHECK_TOP_NOTES) > $(TOP_RESET_BAD_DIR)/integration.rst
	@if [ $$(diff $(CHECK_TOP_NOTES) $(TOP_RESET_BAD_DIR)/integration.rst | grep -c '^>') -ne 4 ]; then \
	  echo "check-top-reset-bad: the bounds of both resets were not found"; exit 1; \
	fi
	@set -o pipefail; if $(CHECK_TOP) --notes $(TOP_RESET_BAD_DIR)/integration.rst --top $(CHECK_TOP_RUN) \
	    --out $(TOP_RESET_BAD_DIR) | tee $(TOP_RESET_BAD_DIR)/run.log; then \
	  echo "check-top-reset-bad: the check passed resets over 1 ps and 5 ps"; exit 1; \
	fi; \
	others=$$(grep '^check_top: FAIL [^(]' $(TOP_RESET_BAD_DIR)/summary.txt \
	  | grep -v '^check_top: FAIL reset \(link\|ring\)_rst_n at \(SS\|FF\):' \
	  | sed 's/^check_top: FAIL \([^:]*\):.*/\1/' \
	  | while read -r item; do grep -qF "check_top: FAIL $$item:" $(CHECK_TOP_RUN)/summary.txt || echo "$$item"; done); \
	if [ $$(grep -c '^check_top: FAIL reset \(link\|ring\)_rst_n at \(SS\|FF\): ' $(TOP_RESET_BAD_DIR)/run.log) -eq 4 ] \
	    && grep -q '^check_top: PASS reset constraints: ' $(TOP_RESET_BAD_DIR)/run.log && [ -z "$$others" ]; then \
	  echo "check-top-reset-bad: both resets failed at SS and FF against 1 ps and 5 ps, as they should"; \
	else \
	  echo "check-top-reset-bad: the check failed for another reason$${others:+: $$others}"; exit 1; \
	fi

# Flat timing of check-top's routed top with the block's netlist, parasitics and func constraints, against the models
# Channel and ring ports at SS and FF, each slack against check-top's model figure of the same corner.
CHECK_TOP_FLAT_TOP ?= $(CHECKS_DIR)/top
CHECK_TOP_FLAT = python3 scripts/check_top_flat.py --views $(VIEWS_DIR) --top $(CHECK_TOP_FLAT_TOP) --platform $(PLATFORM_DIR)
TOP_FLAT_BAD_DIR = $(CHECKS_DIR)/top_flat_bad

.PHONY: check-top-flat check-top-flat-bad

check-top-flat:
	$(CHECK_TOP_FLAT) --out $(CHECKS_DIR)/top_flat

# Show the check failing on a copy of the SS views whose link_clk_out port net carries 40 times its capacitance.
# The forwarded clock then reaches the top's channel registers late, so their hold goes negative and their launch into
# the block falls behind the model by as much. A run on the views as written gives the failures that the copy may share.
check-top-flat-bad:
	@rm -rf $(TOP_FLAT_BAD_DIR) && mkdir -p $(TOP_FLAT_BAD_DIR)/views
	ln -s $(abspath $(VIEWS_DIR))/cxl_ll.v $(abspath $(VIEWS_DIR))/cxl_ll_func.sdc $(abspath $(VIEWS_DIR))/pcs $(TOP_FLAT_BAD_DIR)/views/
	perl -pe '$$net = "*$$1" if /^\*(\d+) link_clk_out\s*$$/;' \
	  -e 'if (/^\*D_NET (\S+) (\S+)/) { $$inside = defined $$net && $$1 eq $$net; $$_ = "*D_NET $$1 " . $$2 * 40 . "\n" if $$inside }' \
	  -e '$$capacitance = $$inside && (/^\*CAP/ || ($$capacitance && !/^\*/));' \
	  -e 'if ($$capacitance && /^(\d+ .*\s)(\S+)\s*$$/) { $$_ = $$1 . $$2 * 40 . "\n"; $$scaled++ }' \
	  -e 'END { print STDERR "$$scaled\n" }' \
	  $(VIEWS_DIR)/cxl_ll_ss.spef > $(TOP_FLAT_BAD_DIR)/views/cxl_ll_ss.spef 2> $(TOP_FLAT_BAD_DIR)/scaled.txt
	@if ! grep -q '^[1-9]' $(TOP_FLAT_BAD_DIR)/scaled.txt; then \
	  echo "check-top-flat-bad: the parasitics of link_clk_out were not found"; exit 1; \
	fi
	@echo "check-top-flat-bad: $$(cat $(TOP_FLAT_BAD_DIR)/scaled.txt) capacitances of link_clk_out scaled by 40"
	@echo "check-top-flat-bad: reference run on the views as written, log $(TOP_FLAT_BAD_DIR)/reference.log"
	-@$(CHECK_TOP_FLAT) --corners SS --out $(TOP_FLAT_BAD_DIR)/reference > $(TOP_FLAT_BAD_DIR)/reference.log 2>&1
	@test -f $(TOP_FLAT_BAD_DIR)/reference/summary.txt || { echo "check-top-flat-bad: the reference run wrote no summary"; exit 1; }
	@set -o pipefail; if $(CHECK_TOP_FLAT) --views $(TOP_FLAT_BAD_DIR)/views --corners SS --out $(TOP_FLAT_BAD_DIR)/damaged \
	    | tee $(TOP_FLAT_BAD_DIR)/run.log; then \
	  echo "check-top-flat-bad: the check passed a forwarded clock 40 times as heavily loaded"; exit 1; \
	fi; \
	others=$$(grep '^check_top_flat: FAIL [^(]' $(TOP_FLAT_BAD_DIR)/damaged/summary.txt \
	  | grep -v '^check_top_flat: FAIL channel hold at SS:\|^check_top_flat: FAIL channel setup at SS:' \
	  | sed 's/^check_top_flat: FAIL \([^:]*\):.*/\1/' \
	  | while read -r item; do grep -qF "check_top_flat: FAIL $$item:" $(TOP_FLAT_BAD_DIR)/reference/summary.txt || echo "$$item"; done); \
	if grep -q '^check_top_flat: FAIL channel hold at SS: flat -' $(TOP_FLAT_BAD_DIR)/run.log \
	    && ! grep -q '^check_top_flat: FAIL channel hold at SS:' $(TOP_FLAT_BAD_DIR)/reference/summary.txt && [ -z "$$others" ]; then \
	  echo "check-top-flat-bad: channel hold at SS went negative on the copy, as it should"; \
	else \
	  echo "check-top-flat-bad: the check failed for another reason$${others:+: $$others}"; exit 1; \
	fi

# Power by group from sign-off's table of the final design, and an estimate of any stage on a sign-off run's activity
# The estimate is for comparing stages and changes; its data logic is close only with an activity file of the same
# synthesized netlist (POWER_ANNOTATE=all).
POWER_DB ?= $(LAYOUT_DB)
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_PARASITICS ?= placement
POWER_ANNOTATE ?= registers
POWER_DIR ?= $(CHECKS_DIR)/power
.PHONY: power-groups power-estimate

power-groups:
	@mkdir -p $(POWER_DIR)
	$(OPENROAD_PYTHON) scripts/power_groups.py $(LAYOUT_DB) $(SIGNOFF_OUT)/power/instances.tsv $(POWER_DIR)/groups_signoff.txt

power-estimate:
	@mkdir -p $(POWER_DIR)
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_TABLE=$(POWER_DIR)/$(basename $(notdir $(POWER_DB))).tsv \
	  POWER_PARASITICS=$(POWER_PARASITICS) POWER_ANNOTATE=$(POWER_ANNOTATE) \
	  $(OPENROAD) -log $(POWER_DIR)/$(basename $(notdir $(POWER_DB))).log scripts/power_estimate.tcl
	$(OPENROAD_PYTHON) scripts/power_groups.py $(POWER_DB) $(POWER_DIR)/$(basename $(notdir $(POWER_DB))).tsv \
	  $(POWER_DIR)/groups_$(basename $(notdir $(POWER_DB))).txt
