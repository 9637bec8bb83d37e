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

# No cell is dont_touch, which would also bar buffers in front of its input
# pins; the masters and connections before the repair are kept, so that a
# resized cell of release 1.0 can get its own master back below and every net
# whose pins the repair changes (sizing, buffers, clones, pin swaps) is routed
# again.
set block [ord::get_db_block]
set before {}
set connections {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
global_route -start_incremental

# A net of the ECO's own cells with more than 12 loads gets a buffer at the
# centre of its loads, which the repair then sizes: the synthesized gates that
# drive them have no strong size (OAI21 stops at x1), and the repair's own
# rebuffering fails on them (RSZ-0075, run eco11_4).
set fanout_buffers 0
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] <= 12} {
            continue
        }
        set x 0
        set y 0
        foreach load $loads {
            lassign [[$load getInst] getLocation] lx ly
            incr x $lx
            incr y $ly
        }
        set dbu [$block getDbUnitsPerMicron]
        set name eco_fanout_[incr fanout_buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / [llength $loads] / $dbu}] [expr {double($y) / [llength $loads] / $dbu}]]
        puts "eco: $name after [$inst getName] for its [llength $loads] loads"
    }
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
set_dont_use $excluded_cells
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# A resized cell of release 1.0 keeps its new master where it lies on a path
# through the ECO's cells, stays on its own origin and does not reach over
# another cell, a macro or the core's edge; any other gets its own master
# back, since the change does not need it. Fill is left out of the test, as
# it all goes below, and so are the repair's new cells, which are placed
# after this around the cells of release 1.0.
proc sequential_master {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [$master getName]]}]
}
# cells of release 1.0 on a path through the ECO: the combinational fan-in
# of the ECO's cells back to the registers that launch it, and their fan-out
# on to the registers that capture it, these registers included
set on_path {}
set work {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            lappend work [list [expr {[$iterm isInputSignal] ? "back" : "forward"}] $net]
        }
    }
}
set seen {}
while {[llength $work]} {
    set item [lindex $work end]
    set work [lreplace $work end end]
    lassign $item way net
    if {[dict exists $seen $way,[$net getName]]} {
        continue
    }
    dict set seen $way,[$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set release [expr {[dict exists $before $name] && ![string match eco_* $name]}]
        if {$way eq "back" && [$iterm isOutputSignal]} {
            if {$release} {
                dict set on_path $name 1
            }
            if {![sequential_master $inst]} {
                foreach other [$inst getITerms] {
                    set input [$other getNet]
                    if {[$other isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                        lappend work [list back $input]
                    }
                }
            }
        } elseif {$way eq "forward" && [$iterm isInputSignal]} {
            if {$release} {
                dict set on_path $name 1
            }
            if {![sequential_master $inst]} {
                foreach other [$inst getITerms] {
                    set output [$other getNet]
                    if {[$other isOutputSignal] && $output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
                        lappend work [list forward $output]
                    }
                }
            }
        }
    }
}
puts "eco: [dict size $on_path] cells of release 1.0 on paths through the ECO's cells"
set rows {}
set blocks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^FILLER} [[$inst getMaster] getName]] || ![dict exists $before $name]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict set rows [$box yMin] $name [list [$box xMin] [$box xMax]]
    }
}
set core [$block getCoreArea]
set restored 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match eco_* $name]
        || [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set clear [expr {[dict exists $on_path $name] && $x1 <= [$core xMax]}]
    dict for {other span} [dict get $rows $y0] {
        lassign $span o0 o1
        if {$other ne $name && $o0 < $x1 && $o1 > $x0} {
            set clear 0
            break
        }
    }
    foreach macro $blocks {
        lassign $macro m0 n0 m1 n1
        if {$m0 < $x1 && $m1 > $x0 && $n0 < $y1 && $n1 > $y0} {
            set clear 0
        }
    }
    if {$clear} {
        dict set rows $y0 $name [list $x0 $x1]
        incr kept
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
    set box [$inst getBBox]
    dict set rows $y0 $name [list [$box xMin] [$box xMax]]
    incr restored
}
puts "eco: $kept resized cells of release 1.0 on the ECO's paths keep their new master in place,\
    $restored get their own master back"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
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
# nets of kept cells whose pins changed: swapped pins, loads moved to a clone
# or a buffer, with the nets that they left
set rewired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set key $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}]
        set was [expr {[dict exists $connections $key] ? [dict get $connections $key] : ""}]
        if {$now ne $was} {
            foreach changed_net [list $now $was] {
                if {$changed_net ne "" && ![dict exists $changed_nets $changed_net]} {
                    dict set changed_nets $changed_net 1
                    incr rewired
                }
            }
        }
    }
}
puts "eco: $rewired more nets whose pins on kept cells the repair changed"

# The fill goes out everywhere, because a hold buffer at an old endpoint can
# need room beyond any window around it; the finishing stage fills again.
# Release 1.0's cells, resized in place or not, and the ECO's unchanged cells
# are locked; the new and resized cells of the ECO are placed.
set removed 0
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    } elseif {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    } elseif {[dict exists $changed_names $name] && ([string match eco_* $name] || ![dict exists $before $name])} {
        lappend placed $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $placed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $placed {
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
