source flow/libraries.tcl
read_db $::env(FLOW_DIR)/$::env(FLOW_FINISH_SOURCE).odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
source flow/net_names.tcl

# a database from the ECO has its nets renamed already; one taken straight
# from the detailed route (FLOW_ECO=0) gets them renamed here
rename_nets_named_as_instances

# Only plain fillers of both Vt go in, because decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

set ::clock_tree_built 1
read_constraints constraints/flow.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
read_spef -corner slow $::env(FLOW_DIR)/6_final.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final.spef

set stage 6_final
source flow/stage_report.tcl
