source flow/libraries.tcl
read_db $::env(ECO_DIR)/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(ECO_DIR)/6_final.spef
read_spef -corner fast $::env(ECO_DIR)/6_final.spef

set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# paths through the cells that the ECO added
set cells [get_cells eco_*]
set report $::env(ECO_DIR)/reports/eco_paths_$mode.rpt
set channel [open $report w]
puts $channel "paths through the [llength $cells] cells of the ECO, $mode"
close $channel
report_checks -path_delay max -through $cells -group_path_count 3 -format end >> $report
report_checks -path_delay min -through $cells -group_path_count 3 -format end >> $report
report_checks -path_delay max -through $cells -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $cells -fields {slew cap fanout} -digits 1 >> $report
