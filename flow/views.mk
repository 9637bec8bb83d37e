.PHONY: views views-check views-check-fail views-sdc-check views-sdc-check-fail views-force

VIEWS_DB     ?= build/flow/6_final.odb
VIEWS_GDS    ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_DEF    ?= $(dir $(VIEWS_DB))6_final.def
VIEWS_DIR     = build/views
VIEWS_THREADS = 1

VIEWS_OPENROAD = env FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_MODES    = func shift capture
VIEWS_CORNERS  = SS TT FF

VIEWS_PHYSICAL = $(addprefix $(VIEWS_DIR)/cxl_arbmux,.lef .v _physical.v .spef)
VIEWS_SDC      = $(VIEWS_MODES:%=$(VIEWS_DIR)/cxl_arbmux_%.sdc)
VIEWS_LIBERTY  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/cxl_arbmux_%.lib)

views-force:

# The database and GDS are named here only by content, never as prerequisites,
# so that make does not take them as flow targets and rebuild the flow from
# here. make gds builds them.
$(VIEWS_DIR)/views.key: views-force
	@mkdir -p $(VIEWS_DIR)/logs
	@for file in $(VIEWS_DB) $(VIEWS_GDS); do \
		test -f $$file || { echo "$$file is missing: make gds builds it"; exit 1; }; \
	done
	@sha256sum $(VIEWS_DB) $(VIEWS_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

# abstract, netlists and extraction in one session
$(VIEWS_PHYSICAL) &: $(VIEWS_DIR)/views.key flow/views.tcl
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/views.log flow/views.tcl

$(VIEWS_DIR)/cxl_arbmux.gds: $(VIEWS_DIR)/views.key
	cp $(VIEWS_GDS) $@

# standalone constraints, one session for each mode
$(VIEWS_SDC): $(VIEWS_DIR)/cxl_arbmux_%.sdc: $(VIEWS_DIR)/cxl_arbmux.spef flow/views_sdc.tcl \
		flow/views_libraries.tcl constraints/*.sdc
	VIEWS_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$*.log flow/views_sdc.tcl

# timing models of func, one session for each corner with only its libraries
$(VIEWS_LIBERTY): $(VIEWS_DIR)/cxl_arbmux_%.lib: $(VIEWS_DIR)/cxl_arbmux_func.sdc $(VIEWS_DIR)/cxl_arbmux.spef \
		flow/views_liberty.tcl flow/views_libraries.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/liberty_$*.log flow/views_liberty.tcl

views: $(VIEWS_PHYSICAL) $(VIEWS_DIR)/cxl_arbmux.gds $(VIEWS_SDC) $(VIEWS_LIBERTY)

# pins of the abstract against the routed DEF, and port timing of each model
# against the routed block at its corner
views-check: views
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --def $(VIEWS_DEF)

# one pin moved to another layer and one arc changed must both be caught
views-check-fail: views
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --def $(VIEWS_DEF) \
		--bad tests/cases/views_bad.txt > $(VIEWS_DIR)/check_bad.log 2>&1
	grep "FAIL pin ll_io_tx_data\[7\] layer" $(VIEWS_DIR)/check_bad.log
	grep "FAIL SS ll_io_tx_data\[7\] setup slack" $(VIEWS_DIR)/check_bad.log

# each standalone SDC read back by sta on the delivered netlist and SPEF must
# time the same endpoints as the routed block under the project's constraints,
# each within 1 ps, for setup at SS and hold at FF
views-sdc-check: views
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_sdc_readback.py --views $(VIEWS_DIR) --db $(VIEWS_DB) \
		--work $(VIEWS_DIR)/readback > $(VIEWS_DIR)/readback.log 2>&1; \
		status=$$?; cat $(VIEWS_DIR)/readback.log; exit $$status

# less hold uncertainty and one output port left unconstrained must both be caught
views-sdc-check-fail: views
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/check_sdc_readback.py --views $(VIEWS_DIR) --db $(VIEWS_DB) \
		--work $(VIEWS_DIR)/readback_bad --bad tests/cases/sdc_bad.txt > $(VIEWS_DIR)/readback_bad.log 2>&1
	grep "FAIL func hold .*block .* standalone" $(VIEWS_DIR)/readback_bad.log
	grep "FAIL func setup apb_prdata\[0\]: timed in the block only" $(VIEWS_DIR)/readback_bad.log
