.PHONY: sim-scan-shift sim-scan-shift-fail sim-occ-netlist sim-occ-netlist-fail gatesim-placed-netlist
.PHONY: sim-occ-netlist-sdf sim-occ-netlist-sdf-fail sim-occ-short-pulse-fail

GATESIM_DIR = build/gatesim_own
OCC_SIM_DIR = build/occ_sim
NETLIST    ?= build/flow/6_final.v

# scan shift through every chain, and a copy with one flop skipped in chain 5, which must fail
sim-scan-shift:
	bash scripts/sim_scan_shift.sh --netlist $(NETLIST)

sim-scan-shift-fail:
	mkdir -p $(GATESIM_DIR)
	! bash scripts/sim_scan_shift.sh --netlist $(NETLIST) --break > $(GATESIM_DIR)/sim_scan_shift_break.log 2>&1
	grep -q "^failing chains: 5$$" $(GATESIM_DIR)/sim_scan_shift_break.log

# both clock controllers on the netlist, and a copy without the functional clock gates, which must fail
sim-occ-netlist:
	bash scripts/sim_occ.sh --netlist $(NETLIST)

sim-occ-netlist-fail:
	mkdir -p $(GATESIM_DIR)
	! bash scripts/sim_occ.sh --netlist $(NETLIST) --bad > $(GATESIM_DIR)/sim_occ_netlist_bad.log 2>&1
	grep -q "matches no source edge" $(GATESIM_DIR)/sim_occ_netlist_bad.log

# the same with the routed delays of SS and of FF, which needs the database and
# SPEF beside the netlist, and an SDF without the lclk controller and with one
# wrong instance name, which must fail
sim-occ-netlist-sdf:
	bash scripts/sim_occ.sh --netlist $(NETLIST) --sdf SS --out $(OCC_SIM_DIR)/sdf_ss
	bash scripts/sim_occ.sh --netlist $(NETLIST) --sdf FF --out $(OCC_SIM_DIR)/sdf_ff

sim-occ-netlist-sdf-fail:
	mkdir -p $(OCC_SIM_DIR)
	! bash scripts/sim_occ.sh --netlist $(NETLIST) --sdf SS --break-sdf --out $(OCC_SIM_DIR)/sdf_break > $(OCC_SIM_DIR)/sim_occ_sdf_break.log 2>&1
	grep -q "FAIL lclk controller delays of its own cells" $(OCC_SIM_DIR)/sim_occ_sdf_break.log
	grep -q "annotation messages" $(OCC_SIM_DIR)/sim_occ_sdf_break.log

# a controller that switches its output mux in the high phase, which must fail
sim-occ-short-pulse-fail:
	mkdir -p $(OCC_SIM_DIR)
	! bash scripts/sim_occ.sh --short-pulse --out $(OCC_SIM_DIR)/short_pulse > $(OCC_SIM_DIR)/sim_occ_short_pulse.log 2>&1
	grep -q "high pulse of 0.1000 ns" $(OCC_SIM_DIR)/sim_occ_short_pulse.log

# netlist of the placed database, for use until the routed one exists
$(GATESIM_DIR)/placed.v: build/flow/3_2_detail_place.odb
	mkdir -p $(GATESIM_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(GATESIM_DIR)/write_placed.tcl
	openroad -no_init -exit $(GATESIM_DIR)/write_placed.tcl

gatesim-placed-netlist: $(GATESIM_DIR)/placed.v
