# Release 1.1: a functional ECO on the final database of release 1.0
ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_ORFS    = $(ECO_DIR)/orfs/results/asap7/cxl_arbmux/base
ECO_NETLIST = $(ECO_ORFS)/1_2_yosys.v

.PHONY: eco-src eco-synth

# patched copy of the RTL, bench and design description; the design
# descriptions of release 1.0's RTL (src_v10), of release 2.1's without
# eco/rtl21_link_down.patch (src_v21) and of release 2.0's, without
# eco/rtl21.patch as well (src_v20), each with the patched bench, go beside it
$(ECO_DIR)/src.key: flow-force
	$(call flow_key,$(ECO_PATCHES) $(FLOW_RTL) tb/* design.json,)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC) $(ECO_DIR)/src_v10
	mkdir -p $(ECO_SRC) $(ECO_DIR)/src_v10
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp -r rtl $(ECO_DIR)/src_v10/
	cp -r $(ECO_SRC)/tb $(ECO_DIR)/src_v10/
	rm -rf $(ECO_DIR)/src_v21 && cp -r $(ECO_SRC) $(ECO_DIR)/src_v21
	patch -R -d $(ECO_DIR)/src_v21 -p1 --no-backup-if-mismatch < eco/rtl21_link_down.patch
	rm -rf $(ECO_DIR)/src_v20 && cp -r $(ECO_DIR)/src_v21 $(ECO_DIR)/src_v20
	patch -R -d $(ECO_DIR)/src_v20 -p1 --no-backup-if-mismatch < eco/rtl21.patch
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_DIR)/src_v10 > $(ECO_DIR)/design_v10.json
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_DIR)/src_v21 > $(ECO_DIR)/design_v21.json
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_DIR)/src_v20 > $(ECO_DIR)/design_v20.json

eco-src: $(ECO_DIR)/design.json

# synthesis of the patched RTL, the netlist that equiv compares the ECO with
$(ECO_DIR)/synth.key: $(ECO_DIR)/design.json flow-force
	$(call flow_key,$(ECO_SRC)/rtl/* flow/config.mk eco/config.mk constraints/synth.sdc,$(FLOW_DONT_USE))

$(ECO_NETLIST): $(ECO_DIR)/synth.key
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs \
		NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_synth synth
	grep -m1 -B1 -A1 "cells$$" $(ECO_DIR)/orfs/reports/asap7/cxl_arbmux/base/synth_stat.txt

eco-synth: $(ECO_NETLIST)

# the ECO stage on release 1.0's final database: change list, placement of
# the new cells, then a route of the changed nets alone
ECO_RELEASE = build/flow
ECO_FLOW    = $(ECO_DIR)/flow
ECO_ENV     = ECO_START=$(ECO_RELEASE)/6_final.odb ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl ECO_DIR=$(ECO_FLOW)
# the finishing stage runs make again with FLOW_DIR set to the ECO's folder,
# which the ECO's own stages do not read, so their keys leave it and the
# netlist path derived from it out
ECO_KEY_ENV = $(filter-out FLOW_DIR=% FLOW_NETLIST=%,$(ROUTE_ENV))

.PHONY: eco-plan eco-plan-fail eco-place eco-route eco-gds

ECO_STUBS   = tests/models/asap7_cells.v tests/models/asap7_cells_ctrl.v models/fakeram_256x128.v models/fakeregfile_64x64.v
ECO_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(ECO_LIBRARY)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# registers whose next state the patch changes, from both RTL trees
$(ECO_DIR)/changes.key: $(ECO_DIR)/design.json flow-force
	$(call flow_key,$(FLOW_RTL) $(ECO_SRC)/rtl/* eco/rtl_changes.py $(ECO_STUBS),)

$(ECO_FLOW)/rtl_changes.txt: $(ECO_DIR)/changes.key
	mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	python3 eco/rtl_changes.py --old design.json --new $(ECO_DIR)/design.json --stubs $(ECO_STUBS) \
		--work $(ECO_DIR)/rtl_changes --out $@.new
	mv $@.new $@

# the change list: new gates, rewired register inputs and new registers,
# proved equal to the patched netlist at every changed endpoint
$(ECO_DIR)/plan.key: $(ECO_NETLIST) $(ECO_FLOW)/rtl_changes.txt $(ECO_RELEASE)/6_final.odb flow-force
	$(call flow_key,$(ECO_RELEASE)/6_final.v $(ECO_NETLIST) $(ECO_FLOW)/rtl_changes.txt eco/eco_netlist.py,$(FLOW_LEFS) $(ECO_LIBERTY))

$(ECO_FLOW)/eco_plan.tcl: $(ECO_DIR)/plan.key
	python3 eco/eco_netlist.py $(ECO_RELEASE)/6_final.v $(ECO_NETLIST) --lef $(FLOW_LEFS) --liberty $(ECO_LIBERTY) \
		--changes $(ECO_FLOW)/rtl_changes.txt --work $(ECO_DIR)/plan --out $@.new --report $(ECO_FLOW)/reports/eco_plan.txt
	mv $@.new $@

eco-plan: $(ECO_FLOW)/eco_plan.tcl

$(ECO_DIR)/place.key: $(ECO_FLOW)/eco_plan.tcl flow-force
	$(call flow_key,$(ECO_FLOW)/eco_plan.tcl $(ECO_RELEASE)/6_final.odb eco/eco.tcl flow/libraries.tcl flow/checks.tcl,$(ECO_KEY_ENV))

$(ECO_FLOW)/1_eco_place.odb: $(ECO_DIR)/place.key
	env $(ECO_ENV) $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/1_eco_place.log eco/eco.tcl

eco-place: $(ECO_FLOW)/1_eco_place.odb

$(ECO_DIR)/route.key: $(ECO_FLOW)/1_eco_place.odb flow-force
	$(call flow_key,$(ECO_FLOW)/1_eco_place.odb eco/boundary_nets.py eco/eco_route.tcl flow/libraries.tcl,$(ECO_KEY_ENV))

# eco_nets.txt comes from the same step as 1_eco_place.odb, whose content
# changes with it
# $(1) database routed, $(2) its list of changed nets, $(3) database written
define eco_route
	openroad -python -exit eco/boundary_nets.py $(ECO_FLOW)/$(1).odb $(ECO_FLOW)/$(2) \
		$(ECO_FLOW)/$(3)_boundary_nets.txt $(ECO_FLOW)/reports/$(3)_boundary_nets.txt
	env $(ECO_ENV) ECO_ROUTE_FROM=$(1) ECO_ROUTE_NETS=$(2) ECO_ROUTE_TO=$(3) ECO_ROUTE_LOG=$(ECO_FLOW)/logs/$(3).log \
		$(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/$(3).log eco/eco_route.tcl
endef

$(ECO_FLOW)/2_eco_route.odb: $(ECO_DIR)/route.key
	$(call eco_route,1_eco_place,eco_nets.txt,2_eco_route)

eco-route: $(ECO_FLOW)/2_eco_route.odb

# timing repair on the extracted wires of the routed ECO: the ECO's own cells,
# new buffers and clones, pin swaps, and release 1.0's cells on the ECO's paths
# resized in place; then a route of every net that the repair changed

# setup margin of the repair, which it does not reach: it stops at +2.8 ps in
# its own reading (eco11_4), because the new paths start at phy_tx_hold, 550 ps
# into the cycle
ECO_SETUP_MARGIN = 50
# hold margin: release 1.0's thinnest hold at FF reads +2.6 ps in the flow's
# reports; eco11_3, repaired to 2 ps, left +1.75 ps on the one endpoint under
# 6 ps (u_rx_flit_check.check_data[31] SI)
ECO_HOLD_MARGIN  = 4

$(ECO_FLOW)/2_eco_route.spef: $(ECO_FLOW)/2_eco_route.odb eco/eco_extract.tcl
	env $(ECO_ENV) $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/2_eco_extract.log eco/eco_extract.tcl

$(ECO_DIR)/repair.key: $(ECO_FLOW)/2_eco_route.spef flow-force
	$(call flow_key,$(ECO_FLOW)/2_eco_route.odb $(ECO_FLOW)/2_eco_route.spef eco/eco_repair.tcl flow/libraries.tcl flow/checks.tcl \
		constraints/flow.sdc,$(ECO_KEY_ENV) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_FLOW)/3_eco_repair.odb: $(ECO_DIR)/repair.key
	env $(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/3_eco_repair.log eco/eco_repair.tcl

# the list of nets to route is an input of its own: a pin swap changes it
# and not always the database's bytes
$(ECO_DIR)/route2.key: $(ECO_FLOW)/3_eco_repair.odb flow-force
	$(call flow_key,$(ECO_FLOW)/3_eco_repair.odb $(ECO_FLOW)/eco_repair_nets.txt eco/boundary_nets.py eco/eco_route.tcl flow/libraries.tcl,$(ECO_KEY_ENV))

$(ECO_FLOW)/4_eco_route.odb: $(ECO_DIR)/route2.key
	$(call eco_route,3_eco_repair,eco_repair_nets.txt,4_eco_route)

.PHONY: eco-repair
eco-repair: $(ECO_FLOW)/4_eco_route.odb

# fill, final database, GDS and mode reports by release 1.0's own rules
ECO_FINISH = FLOW_DIR=$(ECO_FLOW) FINISH_SOURCE=4_eco_route

eco-gds: $(ECO_FLOW)/4_eco_route.odb
	$(MAKE) $(ECO_FINISH) $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/reports/6_final_shift.rpt

# Release 1.1 from a clean checkout: release 1.0's database, the ECO on it,
# then the whole sign-off of the ECO with the own scripts beside it; each step
# runs even when an earlier check fails, and the target fails if any did
ECO_SIGNOFF_CONFIG = signoff/cxl_arbmux_eco.toml
ECO_VIEWS          = VIEWS_DB=$(ECO_FLOW)/6_final.odb VIEWS_DIR=$(ECO_DIR)/views

.PHONY: eco-signoff

eco-signoff: gds eco-gds
	$(MAKE) eco-picture
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/eco -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/eco.log 2>&1 & run=$$!; \
	$(MAKE) check-clock-tree CLOCK_TREE_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(MAKE) $(ECO_FINISH) check-final || status=1; \
	$(MAKE) check-slvt-fail CHECK_SOURCE_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(MAKE) sim-scan-shift sim-scan-shift-fail NETLIST=$(ECO_FLOW)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist NETLIST=$(ECO_FLOW)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist-sdf sim-occ-netlist-sdf-fail NETLIST=$(ECO_FLOW)/6_final.v || status=1; \
	$(MAKE) own-checks own-checks-fail || status=1; \
	$(MAKE) eco-cone-check eco-cone-check-fail || status=1; \
	$(MAKE) -j 2 views $(ECO_VIEWS) || status=1; \
	$(MAKE) views-check views-check-fail $(ECO_VIEWS) || status=1; \
	$(MAKE) views-sdc-check views-sdc-check-fail $(ECO_VIEWS) || status=1; \
	wait $$run || status=1; \
	tail -n 80 $(SIGNOFF_DIR)/eco.log; \
	exit $$status

# the change list left with one changed register on its old logic must fail its proof
eco-plan-fail: $(ECO_FLOW)/eco_plan.tcl
	! python3 eco/eco_netlist.py $(ECO_RELEASE)/6_final.v $(ECO_NETLIST) --lef $(FLOW_LEFS) --liberty $(ECO_LIBERTY) \
		--changes $(ECO_FLOW)/rtl_changes.txt --work $(ECO_DIR)/plan_break --out $(ECO_DIR)/plan_break.tcl \
		--report $(ECO_DIR)/plan_break.txt --break > $(ECO_DIR)/plan_break.log 2>&1
	grep "endpoints still not proved: \['in:u_almp_ctrl.slot_valid:D'\]" $(ECO_DIR)/plan_break.log

# the patched bench on the patched RTL, beside release 1.0's own in CI
.PHONY: eco-function-ci eco-bench-v10-fail

eco-function-ci: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/eco_function -j 8

# the patched bench on release 1.0's RTL: its two new runs must fail and the
# ten runs of release 1.0 must pass
eco-bench-v10-fail: $(ECO_DIR)/design.json
	! signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -D design_json=$(ECO_DIR)/design_v10.json \
		--out $(SIGNOFF_DIR)/eco_bench_v10 > $(ECO_DIR)/bench_v10.log 2>&1
	python3 eco/bench_verdicts.py $(SIGNOFF_DIR)/eco_bench_v10/report.json --fail test=nak_decision test=status_hold

# setup at SS and hold at FF through the ECO's cells, in each mode
.PHONY: eco-paths

eco-paths: $(ECO_FLOW)/6_final.odb
	for mode in func capture shift; do \
		env $(ECO_ENV) FLOW_MODE=$$mode $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/eco_paths_$$mode.log eco/eco_paths.tcl || exit 1; \
	done
	grep -h -A4 "Slack" $(ECO_FLOW)/reports/eco_paths_*.rpt | grep -E "MET|VIOLATED" | sort -k4 -n | head -4

# picture of the ECO's final database, beside release 1.0's
.PHONY: eco-picture

eco-picture: $(ECO_FLOW)/6_final.odb
	FLOW_PICTURE_DB=$(ECO_FLOW)/6_final.odb FLOW_PICTURE=runs/layout_eco.png \
		openroad -no_init -exit flow/picture.tcl

# Stands in for the sign-off's equivalence check where its proof is undecided
# (the CRC units' XOR trees, synthesized differently from the patched RTL):
# every register whose next state the patch leaves alone keeps release 1.0's
# input cone in the ECO's final netlist. With no register listed as changed
# the check must fail.
.PHONY: eco-cone-check eco-cone-check-fail

eco-cone-check: $(ECO_FLOW)/6_final.odb
	python3 eco/cone_check.py $(ECO_RELEASE)/6_final.v $(ECO_FLOW)/6_final.v --lef $(FLOW_LEFS) \
		--changes $(ECO_FLOW)/rtl_changes.txt --report $(ECO_FLOW)/reports/cone_check.txt

eco-cone-check-fail: $(ECO_FLOW)/6_final.odb
	! python3 eco/cone_check.py $(ECO_RELEASE)/6_final.v $(ECO_FLOW)/6_final.v --lef $(FLOW_LEFS) \
		--changes /dev/null --report $(ECO_DIR)/cone_check_break.txt > $(ECO_DIR)/cone_check_break.log
	grep -q "FAIL cone differs, next state not changed by the patch: u_replay_buffer.replay_ptr\[7\]" $(ECO_DIR)/cone_check_break.txt
	grep -q "FAIL register not in release 1.0 and not listed as new: u_vlsm_io.status_held" $(ECO_DIR)/cone_check_break.txt
