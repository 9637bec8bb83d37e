# a session of its own, because extraction drops the router's patches from
# the wires in memory (flow/eco_extract.tcl)
source flow/libraries.tcl
read_db $::env(ECO_DIR)/2_eco_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_DIR)/2_eco_route.spef
