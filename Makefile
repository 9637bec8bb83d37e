SIGNOFF_CONFIG = signoff/cxl_arbmux.toml
SIGNOFF_DIR    = build/signoff
# cores for the whole run of make signoff
SIGNOFF_JOBS  ?= 8

.PHONY: all ci signoff function-ci bench mutants own-checks own-checks-fail sim-occ sim-four-state sim-snapshot-hold model-selftest

all: ci

include flow/flow.mk
include flow/checks.mk
include formal/model.mk
include flow/gatesim.mk
include flow/views.mk
include eco/eco.mk
include flow/derivative.mk

# checks that CI runs at every landing
ci: function-ci eco-function-ci eco-bench-v10-fail edge-bench edge-bench-fail edge-bench-v20-fail edge-bench-v21-fail own-checks own-checks-fail flow-ci

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/function -j 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/mutants

own-checks: model-selftest sim-occ sim-four-state sim-snapshot-hold

model-selftest:
	python3 model/cxl_flit.py --self-test

sim-occ:
	bash scripts/sim_occ.sh

sim-four-state:
	bash scripts/sim_four_state.sh

sim-snapshot-hold: $(ECO_DIR)/design.json
	bash scripts/sim_snapshot_hold.sh

# each own simulation must also reject a deliberately wrong input
own-checks-fail: $(ECO_DIR)/design.json
	mkdir -p build
	! bash scripts/sim_occ.sh --bad > build/sim_occ_bad.log 2>&1
	grep -q "3 functional pulses" build/sim_occ_bad.log
	! bash scripts/sim_occ.sh --short-pulse > build/sim_occ_short.log 2>&1
	grep -q "high pulse of 0.1000 ns" build/sim_occ_short.log
	! bash scripts/sim_four_state.sh --drop lrst_n > build/sim_four_state_drop.log 2>&1
	grep -q "FAIL" build/sim_four_state_drop.log
	! bash scripts/sim_snapshot_hold.sh --mutant > build/sim_snapshot_hold_mutant.log 2>&1
	grep -q "^FAIL cycle [0-9]*: snapshot changed" build/sim_snapshot_hold_mutant.log

# every stage from a clean checkout to GDS, then the whole sign-off with the
# own scripts beside it; each step runs even when an earlier check fails, and
# the target fails if any did
signoff: gds flow-picture-routed
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/full.log 2>&1 & run=$$!; \
	$(MAKE) check-clock-tree CLOCK_TREE_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) check-final check-slvt-fail || status=1; \
	$(MAKE) sim-scan-shift sim-scan-shift-fail NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist-sdf sim-occ-netlist-sdf-fail NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) own-checks own-checks-fail || status=1; \
	$(MAKE) -j 2 views || status=1; \
	$(MAKE) views-check views-check-fail || status=1; \
	$(MAKE) views-sdc-check views-sdc-check-fail || status=1; \
	wait $$run || status=1; \
	tail -n 80 $(SIGNOFF_DIR)/full.log; \
	exit $$status
