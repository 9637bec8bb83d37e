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

# release 1.0's cells are left alone: only the ECO's own cells are resized,
# and new buffers go on the nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {![string match eco_* $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
puts "eco: [llength $kept] cells of release 1.0 kept as they are"

set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $excluded_cells
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# new and resized cells, and the nets on their pins
foreach inst $kept {
    $inst setDoNotTouch 0
}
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

# fill out around them, every other cell locked
set fill_rows {}
foreach inst [$block getInsts] {
    if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
foreach inst $changed {
    lassign [$inst getLocation] x y
    set x0 [expr {$x - 3 * $dbu}]
    set x1 [expr {$x + 3 * $dbu + [[$inst getMaster] getWidth]}]
    dict for {row items} $fill_rows {
        if {$row < $y - $row_height || $row > $y + $row_height} {
            continue
        }
        foreach item $items {
            lassign $item left right filler
            if {$right > $x0 && $left < $x1} {
                dict set removed $filler 1
            }
        }
    }
}
foreach filler [dict keys $removed] {
    odb::dbInst_destroy $filler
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
puts "eco: [llength $changed] new or resized cells, [dict size $removed] fill cells taken out, [dict size $changed_nets] nets changed"
