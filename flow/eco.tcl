source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl

source flow/net_names.tcl

set_dont_use $excluded_cells
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# The clock nets that share a name with their buffer are renamed, and the
# parasitics are those that flow/eco_extract.tcl extracted from the routed
# database with the same names: 5_2_route.spef, written before the rename,
# leaves those nets without wires when it is read (flow/net_names.tcl).
rename_nets_named_as_instances
read_spef -corner slow $::env(FLOW_DIR)/5_3_eco_start.spef
read_spef -corner fast $::env(FLOW_DIR)/5_3_eco_start.spef
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# hold and setup repair on the extracted wires
# Only new and resized cells may move: the rest are locked around the
# legalisation, and every net whose pins changed loses its wires before the
# incremental route.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
global_route -start_incremental
# Slew and capacitance on the extracted wires first: the tree and global
# route repair them on estimates, and checks_1 read 11 pins over the limit at
# SS on the routed database (three pass-through first-stage inputs at up to
# 354.6 ps against 320 ps).
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 3 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "eco: hold repair stopped at its buffer cap: $message"
}
set_dont_use $excluded_cells
repair_timing -setup -repair_tns 100 -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# New and resized cells are legalised one site clear of their neighbours:
# abutting a register, a new cell changed the register's pin-access pattern,
# and the router stopped on that register's pin (DRT-1231, eco_2).
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The nets of every changed cell, and of every cell in the same row within
# two microns of one, lose their wires before the first route: the router
# recomputes the pin access of those neighbours, and a pin whose old wire
# no longer meets its new access point stops the route (DRT-1231).
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry xmin xmax other
        if {$xmax >= $x0 && $xmin <= $x1} {
            dict set neighbours [$other getName] $other
        }
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# A neighbour's clock net and its wide nets (scan enable, resets) keep their
# wires: rerouting them would move the tree's wires or a net across the die.
dict for {name other} $neighbours {
    foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && [llength [$net getITerms]] <= 16} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $neighbours] cells beside them, [dict size $nets] nets rerouted"
global_route -end_incremental
check_placement -verbose

# The router can stop on a pin that has lost its access point next to a new
# cell (DRT-1231), on a net that was not touched, and it keeps the wires of
# untouched nets where they are, so a marker between an old and a new wire can
# stay. A net without an access point and every net named by a marker loses
# its wires, and the route is run again.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regsub {^net:} $source {} name]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $channel
    return [dict keys $names]
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set violations $::env(FLOW_DIR)/reports/5_3_eco_drc.rpt
file delete $violations
set markers [expr {[llength $changed] ? -1 : 0}]
for {set attempt 0} {$attempt < 6 && $markers != 0} {incr attempt} {
    file delete $violations
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error $message
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $pin_name]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error $message
        }
        puts "eco: $pin_name has no access point, rerouting [[$iterm getNet] getName]"
        destroy_wires [list [[$iterm getNet] getName]]
        continue
    }
    set names [marker_nets $violations]
    set markers 0
    if {[file exists $violations]} {
        set channel [open $violations]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    if {$markers} {
        puts "eco: $markers markers on [llength $names] nets, [destroy_wires $names] rerouted"
    }
}
if {$markers != 0} {
    error "eco: detailed route left markers after $attempt attempts, see $violations"
}
write_db $::env(FLOW_DIR)/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner slow $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner fast $::env(FLOW_DIR)/5_3_eco.spef

set stage 5_3_eco
set stage_notes [list "router markers $markers" "[llength $changed] new or resized cells"]
source flow/stage_report.tcl
