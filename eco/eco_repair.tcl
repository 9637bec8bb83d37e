source flow/libraries.tcl
read_db $::env(ECO_DIR)/2_eco_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
set_dont_use $excluded_cells
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_spef -corner slow $::env(ECO_DIR)/2_eco_route.spef
read_spef -corner fast $::env(ECO_DIR)/2_eco_route.spef
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# Release 1.0's cells keep their size: a dont_touch would also bar buffers in
# front of their input pins, so any that the repair resizes gets its master
# back afterwards.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
set_dont_use $excluded_cells
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# new and resized cells, and the nets on their pins
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![string match eco_* $name]
        && [dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
        incr restored
    }
}
puts "eco: $restored cells of release 1.0 given their own master back"
report_wns -max
report_tns -max
report_wns -min
report_tns -min

set changed {}
set changed_names {}
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
}

# The fill goes out everywhere, because a hold buffer at an old endpoint can
# need room beyond any window around it; the finishing stage fills again.
# Every other cell is locked.
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

write_db $::env(ECO_DIR)/3_eco_repair.odb
set channel [open $::env(ECO_DIR)/eco_repair_nets.txt w]
foreach name [dict keys $changed_nets] {
    puts $channel $name
}
close $channel
puts "eco: [llength $changed] new or resized cells, $removed fill cells taken out, [dict size $changed_nets] nets changed"
