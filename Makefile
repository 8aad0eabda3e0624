# Palitana-LL build
SHELL := /bin/bash
CONFIG := signoff/cxl_ll.toml
THREADS ?= 8
export THREADS

.PHONY: all test ci function faults flow-checks bench mutants early signoff clean-signoff gds views

all: place

include flow/flow.mk
include murphi/model.mk
include scripts/checks.mk

# Bench and lock, from the sources alone
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# Constraints and taps on the placed and stitched database
early: $(SCAN_DB)
	signoff run $(CONFIG) --early $(SCAN_DB) --out build/signoff/early

# The README's test command
test: ci

# The function checks run beside the flow, which needs only its own stages
# The fault run comes last, because it copies the build folder.
ci:
	$(MAKE) -j2 function flow-checks
	$(MAKE) faults

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Each [[fault]] planted in a copy of the project, caught by its test
faults:
	signoff run $(CONFIG) --only faults --out build/signoff/faults

flow-checks: model-test check-ring-reset scan check-floorplan early

model-test:
	python3 model/test_model.py

# Own checks of the final design, each a make target of its own
# They run one after the other (make -j1), since check-top-flat times the top that check-top leaves.
SIGNOFF_CHECKS ?= check-floorplan check-ring-reset scan-shift-sim xcheck-final layout-metrics check-clock-out pcs-slack check-models check-top check-top-flat check-abstract

# Full sign-off from a clean checkout: layout, views, the sign-off run and the own checks
# The sign-off run takes a lock, because it records its figures in runs/signoff.csv; a release run sets
# SIGNOFF_RECORD=--record for that.
SIGNOFF_RECORD ?=
SIGNOFF_LOCK = build/signoff.lock
# The sign-off run has a line of its own without $(MAKE), since make runs a line that holds $(MAKE) even under -n.
signoff: gds views
	@mkdir -p build/signoff
	@rm -f build/signoff/full.failed
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) $(SIGNOFF_RECORD) --out build/signoff/full || touch build/signoff/full.failed
	$(MAKE) -j1 -k $(SIGNOFF_CHECKS) SCAN_SIM_NETLIST=$(FLOW_DIR)/6_final.v SIGNOFF_OUT=build/signoff/full \
	  || touch build/signoff/full.failed
	@if [ -e build/signoff/full.failed ]; then echo "signoff: the sign-off run or an own check failed"; exit 1; fi

# Timing repair on extracted wires with a local route, shown at work on the routed database of stage 5_4
# A hold margin of ECO_DEMO_HOLD_MARGIN ps, above what the stages left, must make the repair add cells, route their nets
# in windows of their own and meet timing in both modes on the new extraction. It runs in a folder of its own.
ECO_DEMO_DIR = $(FLOW_DIR)/eco_repair_bad
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)
ECO_DEMO_HOLD_MARGIN ?= 4
.PHONY: eco-repair-bad
eco-repair-bad: $(SHIFT_ECO_DB)
	@mkdir -p $(ECO_DEMO_DIR)
	set -o pipefail; REPAIR_MODES="func shift" REPAIR_SETUP_MARGIN=0 REPAIR_HOLD_MARGIN=$(ECO_DEMO_HOLD_MARGIN) \
	  REPAIR_ROUTE_THREADS=$(ECO_ROUTE_THREADS) GROUP_SIDE=$(ECO_GROUP_SIDE) ECO_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  eco/repair.sh $(SHIFT_ECO_DB) $(ECO_DEMO_DIR)/repaired.odb $(ECO_DEMO_DIR)/work | tee $(ECO_DEMO_DIR)/run.log
	@grep -E "^Repair added [1-9][0-9]* cells" $(ECO_DEMO_DIR)/run.log \
	  || { echo "eco-repair-bad: the repair added no cell under a $(ECO_DEMO_HOLD_MARGIN) ps hold margin"; exit 1; }
	@grep -q "^route_nets: routed [1-9]" $(ECO_DEMO_DIR)/run.log \
	  || { echo "eco-repair-bad: the local route routed no net"; exit 1; }
	@echo "eco-repair-bad: the repair added cells for the endpoints under the margin, routed them locally and met timing after"
