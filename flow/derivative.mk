# Release 2.0: cxl_arbmux_narrow, release 1.1's RTL synthesized afresh and laid
# out on the narrow outline by release 1.0's flow with flow/narrow.mk on top
NARROW          = $(MAKE) FLOW_DERIVATIVE=narrow
NARROW_FLOW     = build/narrow/flow
NARROW_CONFIG   = signoff/cxl_arbmux_narrow.toml
NARROW_VIEWS    = VIEWS_DB=$(NARROW_FLOW)/6_final.odb VIEWS_DIR=build/narrow/views

.PHONY: narrow-synth narrow-floorplan narrow-place narrow-cts narrow-route narrow-gds narrow-picture
.PHONY: edge-bench edge-bench-fail edge-bench-v20-fail edge-bench-v21-fail narrow-congestion narrow-signoff narrow-check-floorplan narrow-check-floorplan-fail

narrow-synth narrow-floorplan narrow-place narrow-cts narrow-route narrow-gds: $(ECO_DIR)/design.json
	$(NARROW) $(patsubst narrow-%,%,$@)

# global route of the placed database and its map of gcell usage
narrow-congestion: $(ECO_DIR)/design.json
	$(NARROW) flow-congestion FLOW_CONGESTION_MAP=runs/congestion_narrow_placed.png

# placed picture, with the spare groups in their own colour
narrow-picture: $(ECO_DIR)/design.json
	FLOW_PICTURE_DB=$(NARROW_FLOW)/3_2_detail_place.odb FLOW_PICTURE=runs/layout_narrow_placed.png \
		openroad -no_init -exit flow/picture.tcl

# the outline, pins, macros, chains and spares of the placed database, and a
# copy of its floorplan 2 um wider, which must fail on its width
narrow-check-floorplan: $(ECO_DIR)/design.json
	CHECK_SETTINGS=flow/narrow.mk CHECK_FLOW_DIR=$(NARROW_FLOW) CHECK_DB=$(NARROW_FLOW)/3_2_detail_place.odb \
		openroad -no_init -exit -log $(NARROW_FLOW)/logs/check_floorplan.log scripts/check_floorplan.tcl

narrow-check-floorplan-fail: $(ECO_DIR)/design.json
	mkdir -p build/narrow/wide
	CHECK_SOURCE_DB=$(NARROW_FLOW)/2_floorplan.odb CHECK_DB=build/narrow/wide/2_floorplan.odb \
		openroad -no_init -exit tests/checks/wider_die.tcl > build/narrow/wide/write.log 2>&1
	! CHECK_SETTINGS=flow/narrow.mk CHECK_FLOW_DIR=build/narrow/wide CHECK_DB=$(NARROW_FLOW)/3_2_detail_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl > build/narrow/wide/check.log 2>&1
	grep "die width is 237\.[0-9]* um, above 235.9 um" build/narrow/wide/check.log

# the derivative from a clean checkout: every stage to GDS, then its whole
# sign-off with the own scripts beside it, and the hand-off views with their
# checks beside both; each step runs even when an earlier check fails, and
# the target fails if any did
narrow-signoff: $(ECO_DIR)/design.json
	$(NARROW) gds
	$(MAKE) narrow-picture
	FLOW_PICTURE_DB=$(NARROW_FLOW)/6_final.odb FLOW_PICTURE=runs/layout_narrow.png openroad -no_init -exit flow/picture.tcl
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run $(NARROW_CONFIG) --out $(SIGNOFF_DIR)/narrow -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/narrow.log 2>&1 & run=$$!; \
	{ bad=0; \
	$(MAKE) -j 2 views $(NARROW_VIEWS) || bad=1; \
	$(MAKE) views-check views-check-fail $(NARROW_VIEWS) || bad=1; \
	$(MAKE) views-sdc-check views-sdc-check-fail $(NARROW_VIEWS) || bad=1; \
	exit $$bad; } > $(SIGNOFF_DIR)/narrow_views.log 2>&1 & views=$$!; \
	$(MAKE) narrow-congestion || status=1; \
	$(MAKE) narrow-check-floorplan || status=1; \
	$(NARROW) check-clock-tree check-clock-tree-fail CLOCK_TREE_DB=$(NARROW_FLOW)/6_final.odb || status=1; \
	$(NARROW) check-final || status=1; \
	$(MAKE) narrow-check-floorplan-fail || status=1; \
	$(NARROW) check-slvt-fail CHECK_SOURCE_DB=$(NARROW_FLOW)/6_final.odb || status=1; \
	$(MAKE) sim-scan-shift sim-scan-shift-fail NETLIST=$(NARROW_FLOW)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist sim-occ-netlist-fail NETLIST=$(NARROW_FLOW)/6_final.v || status=1; \
	$(MAKE) sim-occ-netlist-sdf sim-occ-netlist-sdf-fail NETLIST=$(NARROW_FLOW)/6_final.v || status=1; \
	$(MAKE) own-checks own-checks-fail || status=1; \
	$(MAKE) edge-bench-fail edge-bench-v20-fail edge-bench-v21-fail || status=1; \
	wait $$views || { status=1; echo "narrow-signoff: the views or their checks FAILED"; }; \
	cat $(SIGNOFF_DIR)/narrow_views.log; \
	wait $$run || status=1; \
	tail -n 80 $(SIGNOFF_DIR)/narrow.log; \
	exit $$status

# the extra bench of the derivative on the patched RTL: the sign-off runs an
# extra bench in its coverage check
EDGE_DIR = build/edge

edge-bench: $(ECO_DIR)/design.json
	signoff run $(NARROW_CONFIG) --only design,coverage --out $(SIGNOFF_DIR)/edge -j 8
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=timer_decision.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=status_replay_end.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=status_request_held.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=nak_on_number.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=short_link_down.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=link_down_mid_flit.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=link_down_egress.log"
	grep -q "BENCH PASS" "$(SIGNOFF_DIR)/edge/coverage/line1/test=link_down_transmit.log"

# release 1.0's RTL must fail the timer case, and a copy of the patched RTL
# that drops a status held through a replay must fail the status case
edge-bench-fail: $(ECO_DIR)/design.json
	rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)/held_lost
	! signoff run $(NARROW_CONFIG) --only design,coverage -D design_json=$(ECO_DIR)/design_v10.json \
		--out $(EDGE_DIR)/v10 > $(EDGE_DIR)/v10.log 2>&1
	grep -q "timer corner: slot decided in cycle [0-9]* carries new [0-9]*, expected NOP" \
		"$(EDGE_DIR)/v10/coverage/line1/test=timer_decision.log"
	cp -r $(ECO_SRC)/rtl $(EDGE_DIR)/held_lost/rtl
	patch -s -d $(EDGE_DIR)/held_lost -p1 < tests/edge/status_held_lost.patch
	sed 's#$(ECO_SRC)/rtl/#$(EDGE_DIR)/held_lost/rtl/#' $(ECO_DIR)/design.json > $(EDGE_DIR)/held_lost/design.json
	! signoff run $(NARROW_CONFIG) --only design,coverage -D design_json=$(EDGE_DIR)/held_lost/design.json \
		--out $(EDGE_DIR)/held_lost_run > $(EDGE_DIR)/held_lost.log 2>&1
	grep -q "status at replay end, shift 0: slot decided in cycle [0-9]* carries NOP, expected new" \
		"$(EDGE_DIR)/held_lost_run/coverage/line1/test=status_replay_end.log"

# release 2.0's RTL, without eco/rtl21.patch, must fail the three cases that
# the patch repairs
edge-bench-v20-fail: $(ECO_DIR)/design.json
	mkdir -p $(EDGE_DIR)
	! signoff run $(NARROW_CONFIG) --only design,coverage -D design_json=$(ECO_DIR)/design_v20.json \
		--out $(EDGE_DIR)/v20 -j 8 > $(EDGE_DIR)/v20.log 2>&1
	grep -q "held status: ALMP_ERRORS reads 1, expected 0" \
		"$(EDGE_DIR)/v20/coverage/line1/test=status_request_held.log"
	grep -q "nak on number, offset 0: slot decided in cycle [0-9]* carries new [0-9]*, expected replay [0-9]*" \
		"$(EDGE_DIR)/v20/coverage/line1/test=nak_on_number.log"
	grep -q "short link-down, [0-9]* cycles: ll_io_rx delivered a flit of link-up [0-9]* (index [0-9]*) in link-up [0-9]*" \
		"$(EDGE_DIR)/v20/coverage/line1/test=short_link_down.log"

# release 2.1's RTL, without eco/rtl21_link_down.patch, must fail the three
# link-down cases that the patch repairs
edge-bench-v21-fail: $(ECO_DIR)/design.json
	mkdir -p $(EDGE_DIR)
	! signoff run $(NARROW_CONFIG) --only design,coverage -D design_json=$(ECO_DIR)/design_v21.json \
		--out $(EDGE_DIR)/v21 -j 8 > $(EDGE_DIR)/v21.log 2>&1
	grep -q "mid-flit link-down, offset -*[0-9]*, [0-9]* cycles: ll_io_rx delivered the flit begun in cycle [0-9]*" \
		"$(EDGE_DIR)/v21/coverage/line1/test=link_down_mid_flit.log"
	grep -q "egress link-down, offset -*[0-9]*, [0-9]* cycles: ll_io_rx delivered beat [0-9]* of flit [0-9]* of link-up [0-9]* in place of beat [0-9]*" \
		"$(EDGE_DIR)/v21/coverage/line1/test=link_down_egress.log"
	grep -q "transmit link-down, slot phase [0-9]*, [0-9]* cycles: phy_tx_valid high for [0-9]* cycles from cycle [0-9]*, not whole slots" \
		"$(EDGE_DIR)/v21/coverage/line1/test=link_down_transmit.log"
