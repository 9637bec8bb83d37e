.PHONY: check-clock-tree check-clock-tree-fail check-final check-slvt-fail

CLOCK_TREE_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_SOURCE_DB ?= $(FLOW_DIR)/6_final.odb

# skew and insertion delay of the lclk and rxclk trees in each mode, at SS and FF
check-clock-tree:
	CLOCK_CHECK_DB=$(CLOCK_TREE_DB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/check_clock_tree.tcl

# floorplan, pins, chains, SLVT share and utilization of the final database
CHECK_VARIANT = $(if $(FLOW_DERIVATIVE),CHECK_SETTINGS=flow/$(FLOW_DERIVATIVE).mk CHECK_FLOW_DIR=$(FLOW_DIR))

check-final:
	$(CHECK_VARIANT) CHECK_DB=$(FLOW_DIR)/6_final.odb openroad -no_init -exit -log $(FLOW_DIR)/logs/check_final.log \
		scripts/check_floorplan.tcl

# a copy with every cell in SLVT must fail on its SLVT share
check-slvt-fail:
	mkdir -p build/checks
	CHECK_SOURCE_DB=$(CHECK_SOURCE_DB) CHECK_DB=build/checks/all_slvt.odb openroad -no_init -exit tests/checks/all_slvt.tcl \
		> build/checks/all_slvt_write.log 2>&1
	! $(CHECK_VARIANT) CHECK_DB=build/checks/all_slvt.odb openroad -no_init -exit scripts/check_floorplan.tcl > build/checks/all_slvt.log 2>&1
	grep "SLVT share is" build/checks/all_slvt.log

# a copy with one lclk register behind six delay cells must fail on its skew,
# and so must a copy with one replay SRAM clock pin behind them
check-clock-tree-fail:
	mkdir -p build/checks
	CHECK_SOURCE_DB=$(CLOCK_TREE_DB) CHECK_DB=build/checks/late_leaf.odb openroad -no_init -exit tests/checks/late_leaf.tcl \
		> build/checks/late_leaf_write.log 2>&1
	! CLOCK_CHECK_DB=build/checks/late_leaf.odb CLOCK_CHECK_MODES=func FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit \
		scripts/check_clock_tree.tcl > build/checks/late_leaf.log 2>&1
	grep "FAIL func SS lclk: insertion" build/checks/late_leaf.log
	CHECK_SOURCE_DB=$(CLOCK_TREE_DB) CHECK_DB=build/checks/late_sram.odb openroad -no_init -exit tests/checks/late_sram.tcl \
		> build/checks/late_sram_write.log 2>&1
	! CLOCK_CHECK_DB=build/checks/late_sram.odb CLOCK_CHECK_MODES=func FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit \
		scripts/check_clock_tree.tcl > build/checks/late_sram.log 2>&1
	grep "FAIL func SS lclk: insertion" build/checks/late_sram.log
