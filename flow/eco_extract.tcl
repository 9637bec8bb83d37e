# Parasitics of the routed database for the ECO, in a session of its own:
# extraction drops the router's patches from the wires in memory, so a
# detailed route in the session that extracted starts from damaged wires
# (eco_2's first attempt: 1,049,588 violations at 30% of the first
# iteration). The nets are renamed here exactly as flow/eco.tcl renames them,
# so that the SPEF's names are those of the ECO's session.
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
source flow/net_names.tcl

rename_nets_named_as_instances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_3_eco_start.spef
