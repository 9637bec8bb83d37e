FLOW_DIR     = build/flow
FLOW_THREADS = 8
FLOW_HOME   ?= /opt/orfs/flow

# floorplan
FLOW_CORE_UTILIZATION = 50
FLOW_ASPECT_RATIO     = 2
FLOW_MACRO_HALO       = 2

# placement and repair
FLOW_PLACE_DENSITY = 0.65
FLOW_MIN_LAYER     = M2
FLOW_MAX_LAYER     = M7

# a derivative's settings, on top of the ones above
ifneq ($(FLOW_DERIVATIVE),)
include flow/$(FLOW_DERIVATIVE).mk
endif

ORFS_RESULTS  = $(FLOW_DIR)/orfs/results/asap7/cxl_arbmux/base
ORFS_REPORTS  = $(FLOW_DIR)/orfs/reports/asap7/cxl_arbmux/base
FLOW_NETLIST  = $(ORFS_RESULTS)/1_2_yosys.v
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L
FLOW_DESIGN_JSON ?= design.json
FLOW_SYNTH_CONFIG ?= flow/config.mk
FLOW_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))')

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_CORE_UTILIZATION=$(FLOW_CORE_UTILIZATION) FLOW_ASPECT_RATIO=$(FLOW_ASPECT_RATIO) \
	FLOW_MACRO_HALO=$(FLOW_MACRO_HALO) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
	FLOW_MIN_LAYER=$(FLOW_MIN_LAYER) FLOW_MAX_LAYER=$(FLOW_MAX_LAYER)
# outline and spare cells of a derivative; release 1.0 sets neither, so its
# keys stay as they are
ifdef FLOW_DIE_WIDTH
FLOW_ENV += FLOW_DIE_WIDTH=$(FLOW_DIE_WIDTH) FLOW_DIE_HEIGHT=$(FLOW_DIE_HEIGHT) FLOW_STRIP_WIDTH=$(FLOW_STRIP_WIDTH) \
	FLOW_BAND_GAP=$(FLOW_BAND_GAP) FLOW_REPLAY_PACKED=1
endif
ifdef FLOW_SPARE_PITCH
FLOW_ENV += FLOW_SPARE_PITCH="$(FLOW_SPARE_PITCH)" FLOW_SPARE_CELLS="$(FLOW_SPARE_CELLS)"
endif
FLOW_OPENROAD = env $(FLOW_ENV) openroad -no_init -exit -threads $(FLOW_THREADS)

# clock tree, routing and GDS, kept apart from FLOW_ENV so that the placement
# keys stay as they are
FLOW_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15
FLOW_FILL_CELLS        = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
FLOW_GDS  = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
ROUTE_ENV = $(FLOW_ENV) FLOW_LAYER_ADJUSTMENTS="$(FLOW_LAYER_ADJUSTMENTS)" $(CTS_ENV)
ifdef FLOW_SRAM_CLOCKS
ROUTE_ENV += FLOW_SRAM_CLOCKS=$(FLOW_SRAM_CLOCKS)
endif

# lclk tree: gate clones and leaf buffers for groups of at most 24 registers
# within the leaf span, then levels of limit and buffer from the taps up to
# the single node that the trunk driver feeds (doc/floorplan.rst, Clock tree)
FLOW_CTS_GATE        = ICGx4_ASAP7_75t_SL
FLOW_CTS_LEAF_BUFFER = BUFx3_ASAP7_75t_SL
FLOW_CTS_LEAF_SPAN   = 25
FLOW_CTS_LEVELS      = 8 BUFx8_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL 4 BUFx16f_ASAP7_75t_SL 4 BUFx24_ASAP7_75t_SL
CTS_ENV = FLOW_CTS_GATE=$(FLOW_CTS_GATE) FLOW_CTS_LEAF_BUFFER=$(FLOW_CTS_LEAF_BUFFER) \
	FLOW_CTS_LEAF_SPAN=$(FLOW_CTS_LEAF_SPAN) FLOW_CTS_LEVELS="$(FLOW_CTS_LEVELS)"
ROUTE_OPENROAD = env $(ROUTE_ENV) openroad -no_init -exit -threads $(FLOW_THREADS)
ORFS_MAKE     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(FLOW_SYNTH_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A stage reruns when the content of its inputs changes, not their dates: each
# key file is rewritten only when the hashes it holds differ.
define flow_key
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: synth floorplan place cts route eco gds flow-ci flow-check-fails flow-picture flow-picture-routed flow-force flow-congestion

flow-force:

# synthesis, flat, with ORFS
$(FLOW_DIR)/synth.key: flow-force
	$(call flow_key,$(FLOW_RTL) flow/config.mk $(filter-out flow/config.mk,$(FLOW_SYNTH_CONFIG)) constraints/synth.sdc,$(FLOW_DONT_USE))

$(FLOW_NETLIST): $(FLOW_DIR)/synth.key
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	grep -m1 -B1 -A1 "cells$$" $(ORFS_REPORTS)/synth_stat.txt

synth: $(FLOW_NETLIST)

# floorplan, macros, scan swap, pins, taps and supply grid
$(FLOW_DIR)/floorplan.key: $(FLOW_NETLIST) flow-force
	$(call flow_key,$(FLOW_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pdn.tcl,$(FLOW_ENV))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb

# timing-driven global placement and chain stitching
$(FLOW_DIR)/global_place.key: $(FLOW_DIR)/2_floorplan.odb flow-force
	$(call flow_key,$(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl \
		flow/libraries.tcl constraints/*.sdc $(if $(FLOW_SPARE_PITCH),flow/spares.tcl),$(FLOW_ENV))

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/global_place.key
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/3_1_global_place.log flow/global_place.tcl
ifdef FLOW_SPARE_PITCH
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/3_1_spares.log flow/spares.tcl || { rm -f $@; exit 1; }
endif

# repair and detailed placement
$(FLOW_DIR)/detail_place.key: $(FLOW_DIR)/3_1_global_place.odb flow-force
	$(call flow_key,$(FLOW_DIR)/3_1_global_place.odb flow/detail_place.tcl flow/statistics.tcl flow/checks.tcl \
		flow/libraries.tcl constraints/*.sdc,$(FLOW_ENV))

$(FLOW_DIR)/3_2_detail_place.odb: $(FLOW_DIR)/detail_place.key
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/3_2_detail_place.log flow/detail_place.tcl

# a timing report for each mode
$(FLOW_DIR)/report.key: $(FLOW_DIR)/3_2_detail_place.odb flow-force
	$(call flow_key,$(FLOW_DIR)/3_2_detail_place.odb flow/report.tcl flow/libraries.tcl constraints/*.sdc,$(FLOW_ENV))

$(FLOW_DIR)/reports/shift.rpt: $(FLOW_DIR)/report.key
	for mode in func capture shift; do \
		FLOW_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/3_3_report_$$mode.log flow/report.tcl || exit 1; \
	done

place: $(FLOW_DIR)/reports/shift.rpt

# clock trees, SRAM clock pins on the register tree, repair against the built tree
$(FLOW_DIR)/cts.key: $(FLOW_DIR)/3_2_detail_place.odb flow-force
	$(call flow_key,$(FLOW_DIR)/3_2_detail_place.odb flow/cts.tcl flow/clock_tree.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV))

# The tree (4_1_tree.odb), the corrections after it (4_2_balance.odb) and the
# repair each save a database, so that each can be run again from the one before.
$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/cts.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/4_1_tree.log flow/cts.tcl

$(FLOW_DIR)/balance.key: $(FLOW_DIR)/4_1_tree.odb flow-force
	$(call flow_key,$(FLOW_DIR)/4_1_tree.odb flow/cts_balance.tcl flow/clock_tree.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc $(if $(FLOW_SRAM_CLOCKS),flow/sram_clocks.tcl),$(ROUTE_ENV))

# a derivative may hang the SRAM clock pins again on the padded tree
$(FLOW_DIR)/4_2_balance.odb: $(FLOW_DIR)/balance.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/4_2_balance.log flow/cts_balance.tcl
	$(if $(FLOW_SRAM_CLOCKS),$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/4_2_sram_clocks.log flow/sram_clocks.tcl)

$(FLOW_DIR)/repair.key: $(FLOW_DIR)/4_2_balance.odb flow-force
	$(call flow_key,$(FLOW_DIR)/4_2_balance.odb flow/cts_repair.tcl flow/clock_tree.tcl flow/stage_report.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/repair.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/4_cts.log flow/cts_repair.tcl

# a timing report for each mode of a stage's database
define mode_reports
	for mode in func capture shift; do \
		FLOW_STAGE=$(1) FLOW_MODE=$$mode $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/$(1)_$$mode.log flow/mode_report.tcl || exit 1; \
	done
endef

$(FLOW_DIR)/reports/4_cts_shift.rpt: $(FLOW_DIR)/4_cts.odb flow/mode_report.tcl
	$(call mode_reports,4_cts)

cts: $(FLOW_DIR)/reports/4_cts_shift.rpt

# global route with repair, then detailed route
$(FLOW_DIR)/global_route.key: $(FLOW_DIR)/4_cts.odb flow-force
	$(call flow_key,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/clock_tree.tcl flow/stage_report.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV))

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/global_route.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_1_global_route.log flow/global_route.tcl

$(FLOW_DIR)/reports/5_1_global_route_shift.rpt: $(FLOW_DIR)/5_1_global_route.odb flow/mode_report.tcl
	$(call mode_reports,5_1_global_route)

$(FLOW_DIR)/detail_route.key: $(FLOW_DIR)/5_1_global_route.odb flow-force
	$(call flow_key,$(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/clock_tree.tcl flow/stage_report.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/detail_route.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_2_route.log flow/detail_route.tcl

$(FLOW_DIR)/reports/5_2_route_shift.rpt: $(FLOW_DIR)/5_2_route.odb flow/mode_report.tcl
	$(call mode_reports,5_2_route)

route: $(FLOW_DIR)/reports/5_1_global_route_shift.rpt $(FLOW_DIR)/reports/5_2_route_shift.rpt

# last hold and setup repair on the routed database, with an incremental route
$(FLOW_DIR)/eco.key: $(FLOW_DIR)/5_2_route.odb flow-force
	$(call flow_key,$(FLOW_DIR)/5_2_route.odb flow/eco.tcl flow/eco_extract.tcl flow/net_names.tcl flow/clock_tree.tcl flow/stage_report.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.key
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_3_eco_extract.log flow/eco_extract.tcl
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_3_eco.log flow/eco.tcl

$(FLOW_DIR)/reports/5_3_eco_shift.rpt: $(FLOW_DIR)/5_3_eco.odb flow/mode_report.tcl
	$(call mode_reports,5_3_eco)

eco: $(FLOW_DIR)/reports/5_3_eco_shift.rpt

# a derivative's last repairs on the ECO's routed database: clock pins far
# from their leaf, slew and hold as the sign-off times them, with only the
# changed nets routed again by release 1.1's ECO route
ifeq ($(FLOW_FINAL_ECO),1)
FINAL_ECO_ENV = FLOW_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
	FLOW_ECO_PORT_OHMS=$(FLOW_ECO_PORT_OHMS)

$(FLOW_DIR)/final_eco.key: $(FLOW_DIR)/5_3_eco.odb flow-force
	$(call flow_key,$(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.spef flow/port_nets.py flow/eco_final.tcl flow/eco_final_check.tcl \
		eco/boundary_nets.py eco/eco_route.tcl flow/clock_tree.tcl flow/stage_report.tcl flow/checks.tcl flow/libraries.tcl \
		constraints/*.sdc,$(ROUTE_ENV) $(FINAL_ECO_ENV))

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/final_eco.key
	python3 flow/port_nets.py $(FLOW_DIR)/5_3_eco.spef $(FLOW_ECO_PORT_OHMS) $(FLOW_DIR)/5_4_eco_ports.txt
	env $(FINAL_ECO_ENV) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_4_eco_repair.log flow/eco_final.tcl
	openroad -python -exit eco/boundary_nets.py $(FLOW_DIR)/5_4_eco_repair.odb $(FLOW_DIR)/5_4_eco_nets.txt \
		$(FLOW_DIR)/5_4_eco_boundary_nets.txt $(FLOW_DIR)/reports/5_4_eco_boundary_nets.txt
	env ECO_DIR=$(FLOW_DIR) ECO_ROUTE_FROM=5_4_eco_repair ECO_ROUTE_NETS=5_4_eco_nets.txt ECO_ROUTE_TO=5_4_eco \
		ECO_ROUTE_LOG=$(FLOW_DIR)/logs/5_4_eco.log $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_4_eco.log eco/eco_route.tcl
	$(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_4_eco_check.log flow/eco_final_check.tcl

$(FLOW_DIR)/reports/5_4_eco_shift.rpt: $(FLOW_DIR)/5_4_eco.odb flow/mode_report.tcl
	$(call mode_reports,5_4_eco)

eco: $(FLOW_DIR)/reports/5_4_eco_shift.rpt
endif

# fill, final database and DEF, then the GDS streamed by KLayout with the
# platform's layer map. The LEF paths in the run-time .lyt count from the
# DEF's folder, or the GDS loses its vias with only a warning.
# The final database is taken from the ECO stage, which fails unless its
# detailed route ends without a marker; FLOW_ECO=0 takes the routed one.
FLOW_ECO ?= 1
FINISH_SOURCE = $(if $(filter 1,$(FLOW_FINAL_ECO)),5_4_eco,$(if $(filter 1,$(FLOW_ECO)),5_3_eco,5_2_route))

$(FLOW_DIR)/finish.key: $(FLOW_DIR)/$(FINISH_SOURCE).odb flow-force
	$(call flow_key,$(FLOW_DIR)/$(FINISH_SOURCE).odb flow/finish.tcl flow/net_names.tcl flow/clock_tree.tcl flow/stage_report.tcl \
		flow/checks.tcl flow/libraries.tcl constraints/*.sdc,$(ROUTE_ENV) $(FLOW_LEFS) $(FLOW_GDS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.key
	FLOW_FINISH_SOURCE=$(FINISH_SOURCE) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/6_final.log flow/finish.tcl

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cxl_arbmux -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files="$(FLOW_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
		|| { tail $(FLOW_DIR)/logs/6_gds.log; exit 1; }
	grep -E "ERROR|WARN" $(FLOW_DIR)/logs/6_gds.log || true

$(FLOW_DIR)/reports/6_final_shift.rpt: $(FLOW_DIR)/6_final.odb flow/mode_report.tcl
	$(call mode_reports,6_final)

gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/6_final_shift.rpt

# the picture of the last placed database, for runs/
flow-picture:
	FLOW_PICTURE_DB=$(FLOW_DIR)/3_2_detail_place.odb FLOW_PICTURE=runs/layout_placed.png \
		openroad -no_init -exit flow/picture.tcl

# global route of the placed database with a map of its gcell usage, to judge a
# floorplan ahead of the clock trees
FLOW_CONGESTION_MAP ?= $(FLOW_DIR)/reports/congestion_placed.png

flow-congestion: $(FLOW_DIR)/3_2_detail_place.odb
	FLOW_CONGESTION_DB=$(FLOW_DIR)/3_2_detail_place.odb FLOW_CONGESTION_REPORT=$(FLOW_DIR)/reports/congestion_placed.rpt \
		FLOW_CONGESTION_MAP=$(FLOW_CONGESTION_MAP) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/congestion_placed.log flow/congestion.tcl

# the picture of the final database, for runs/
flow-picture-routed: $(FLOW_DIR)/6_final.odb
	FLOW_PICTURE_DB=$(FLOW_DIR)/6_final.odb FLOW_PICTURE=runs/layout_routed.png \
		openroad -no_init -exit flow/picture.tcl

# CI: through global placement, then the early sign-off and the floorplan
# check, which must also reject a copy of the settings that routes on M8
flow-ci: $(FLOW_DIR)/3_1_global_place.odb
	signoff run signoff/cxl_arbmux.toml --early $(FLOW_DIR)/3_1_global_place.odb
	openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/check_floorplan.log \
		scripts/check_floorplan.tcl
	$(flow_check_fails)
	mkdir -p build/gatesim_own
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/3_1_global_place.odb build/gatesim_own/global_place.v \
		> build/gatesim_own/write_global_place.tcl
	openroad -no_init -exit build/gatesim_own/write_global_place.tcl
	$(MAKE) sim-scan-shift sim-scan-shift-fail NETLIST=build/gatesim_own/global_place.v
	$(MAKE) check-slvt-fail CHECK_SOURCE_DB=$(FLOW_DIR)/3_1_global_place.odb

flow-check-fails:
	$(flow_check_fails)

define flow_check_fails
	! CHECK_SETTINGS=tests/cases/flow_settings_m8.mk openroad -no_init -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_m8.log 2>&1
	grep "routing layers are M2 to M8" $(FLOW_DIR)/logs/check_floorplan_m8.log
endef
