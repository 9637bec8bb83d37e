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

# slew, hold and setup repair on the extracted wires
# Only new and resized cells may move: the rest are locked around the
# legalisation.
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
# New and resized cells are legalised one site clear of their neighbours, so
# that no unchanged cell's pin access depends on a new neighbour.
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

puts "eco: [llength $changed] new or resized cells"
global_route -end_incremental
check_placement -verbose

# The detailed route starts from the kept guides with every wire removed. The
# router's incremental mode, which keeps the wires of untouched nets, stopped
# in five detailed routes of eco_2 and eco_3 on a register's scan pin that
# no change had touched (DRT-1231: u_flit_builder.build_data[302] SE in the
# first pass, build_data[92] SI and delay_data[104] SI in the third), the
# same pins in both runs, each time after 20 to 60 minutes; the complete
# route of route_4 from the same guides ended with no marker.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: wires of $removed nets removed ahead of the detailed route"

# Should the router still stop on a pin without an access point (DRT-1231),
# that net and every net named by a marker lose their wires and the route is
# run again.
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
set markers -1
for {set attempt 0} {$attempt < 6 && $markers != 0} {incr attempt} {
    file delete $violations
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1} message]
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
