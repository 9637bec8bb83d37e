source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_3_eco.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
set_dont_use $excluded_cells

# The parasitics go in ahead of the SDC, because the port delays count from
# the clock arrival that they give. flow/eco.tcl reads them the other way
# round and took the pass-through inputs 8 ps later than the sign-off does
# at FF, where two of them missed hold by 2.4 ps (narrow20_2).
read_spef -corner slow $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner fast $::env(FLOW_DIR)/5_3_eco.spef
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# the database escapes the brackets in instance and net names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# masters and connections before the repair
set block [ord::get_db_block]
set before {}
set connections {}
set locations {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)

# A macro at the west or east core edge leaves no row between itself and the
# die edge, so the buffer of an output pin in front of it stays beyond the
# macro's end, and the port net runs along the edge in the strip between die
# edge and macro. Under the edge's pin layers that run can only be on M3
# (36 ohm/um), which the block's timing model leaves out: apb_pslverr, in
# front of the west replay SRAM, had 387 ohm of M3 there and read 2.02 ps more
# setup slack in the model than in the block at SS (narrow21_4). The routing
# layers under the lowest pin layer are obstructed in such a strip, so these
# nets leave their pins upwards and run on M5 (19 ohm/um). Every net with a
# guide on those layers in the strip is routed again; a kept wire in the strip
# without such a guide would be a router marker, which stops eco/eco_route.tcl.
# The obstructions stay in the final database and DEF as routing blockages.
set die [$block getDieArea]
set core_box [$block getCoreArea]
set strip_nets {}
set min_level [[[ord::get_db_tech] findLayer $::env(FLOW_MIN_LAYER)] getRoutingLevel]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
    foreach side {west east south north} {
        switch $side {
            west {set room [expr {[$box xMin] - $halo - [$core_box xMin]}]}
            east {set room [expr {[$core_box xMax] - [$box xMax] - $halo}]}
            south {set room [expr {[$box yMin] - $halo - [$core_box yMin]}]}
            north {set room [expr {[$core_box yMax] - [$box yMax] - $halo}]}
        }
        if {$room >= $dbu} {
            continue
        }
        # the pins on the die edge in front of the macro
        set outputs 0
        set pin_level 99
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                set pin [$bpin getBBox]
                switch $side {
                    west {set facing [expr {[$pin xMin] == [$die xMin] && [$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]}]}
                    east {set facing [expr {[$pin xMax] == [$die xMax] && [$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]}]}
                    south {set facing [expr {[$pin yMin] == [$die yMin] && [$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]}]}
                    north {set facing [expr {[$pin yMax] == [$die yMax] && [$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]}]}
                }
                if {!$facing} {
                    continue
                }
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr outputs
                }
                foreach shape [$bpin getBoxes] {
                    set pin_level [expr {min($pin_level, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
        }
        if {$outputs == 0} {
            continue
        }
        if {$side eq "south" || $side eq "north"} {
            error "eco: [$inst getName] leaves no row at the $side core edge, with $outputs output pins in front of it"
        }
        if {$side eq "west"} {
            set strip [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set strip [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
        }
        lassign $strip x1 y1 x2 y2
        set layers {}
        for {set level $min_level} {$level < $pin_level} {incr level} {
            set layer [[ord::get_db_tech] findRoutingLayer $level]
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
            lappend layers [$layer getName]
        }
        set found 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            foreach guide [$net getGuides] {
                set g [$guide getBox]
                if {[lsearch -exact $layers [[$guide getLayer] getName]] >= 0
                    && [$g xMin] < $x2 && [$g xMax] > $x1 && [$g yMin] < $y2 && [$g yMax] > $y1} {
                    dict set strip_nets [$net getName] 1
                    incr found
                    break
                }
            }
        }
        puts [format "eco: %s strip of %s, %.2f x %.2f um, %d output pins: %s obstructed, %d nets to route again" \
            $side [$inst getName] [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $outputs $layers $found]
    }
}

global_route -start_incremental

# the strip nets are marked for the incremental global route by taking one
# of their pins off and on again
dict for {name unused} $strip_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]]} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    } else {
        set bterm [lindex [$net getBTerms] 0]
        $bterm disconnect
        $bterm connect $net
    }
}

# Register clock pins with a slew above the limit at SS lie far from their
# leaf buffer. They get a buffer of their own at their centre, fed from the
# leaf buffer's input, so that the long wire moves to a net that ends on a
# buffer. The rxclk reset synchronizers sit by their reset pins, 50 um from
# the leaf that the tree gave them, at 76 ps at SS and 66 ps at TT against
# the limit of 60 ps at TT (narrow20_2). The SRAMs are left as they are.
set far {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set iterm [$block findITerm [db_name [get_full_name $pin]]]
    if {$slew > $::env(FLOW_ECO_CLOCK_SLEW) && ![[[$iterm getInst] getMaster] isBlock]} {
        dict lappend far [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        puts "eco: [get_full_name $pin] clock slew [format %.1f $slew] ps"
    }
}
dict for {name pins} $far {
    set net [$block findNet [db_name $name]]
    set leaf [[$net getFirstOutput] getInst]
    if {[$leaf findITerm A] eq "NULL"} {
        error "eco: $name is not driven by a buffer"
    }
    set x 0
    set y 0
    set iterms {}
    foreach pin $pins {
        set iterm [$block findITerm [db_name $pin]]
        lappend iterms $iterm
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] [$leaf getName]_far]
    set output [odb::dbNet_create $block ${name}_far]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "eco: [$buffer getName] for [llength $pins] clock pins of $name"
}

# A net with a slew over the limit on the extracted wires has its loads
# split along the rows into groups of at most 12, each driven by a buffer
# at its centre. The 48 gate-clone enables of the north band hang on one
# BUFx12f with 0.51 ns at SS (narrow20_2), and repair_design, whose wire
# estimate is lower than the extracted one, only put another BUFx12f in
# front of them (0.48 ns).
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
puts -nonewline $text
set slow_nets {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
}
set groups 0
foreach name [dict keys $slow_nets] {
    set loads {}
    foreach iterm [[$block findNet [db_name $name]] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [string map {\\ ""} [$iterm getName]]]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set count [expr {([llength $loads] + 11) / 12}]
    set size [expr {([llength $loads] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach load $group {
            lassign $load lx ly pin
            incr x $lx
            incr y $ly
            lappend pins [get_pins $pin]
        }
        incr groups
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name eco_split_$groups \
            -net_name eco_split_${groups}_net -location [list [expr {double($x) / [llength $group] / $dbu}] \
            [expr {double($y) / [llength $group] / $dbu}]]
    }
    puts "eco: $name, [llength $loads] loads in $count groups"
}
puts "eco: [dict size $slow_nets] nets over the slew limit, $groups buffers for their loads"

# hold with the port delays as the sign-off takes them, then setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
set_dont_use $excluded_cells
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# An output buffer far from its pin leaves a resistive port net, which the
# block's timing model lumps into a capacitance: ll_io_rx_data[319], 997 ohm
# on M2, read 2.3 ps more setup slack in the model than in the block at SS
# (narrow20_2). Such buffers move to the free site nearest their pins.
set core [$block getCoreArea]
set moved {}
set targets {}
set channel [open $::env(FLOW_DIR)/5_4_eco_ports.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line port ohms
    if {$port eq ""} {
        continue
    }
    set drivers {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "eco: $port has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] x0 y0
    $inst setLocation $x $y
    lappend moved $inst
    dict set targets [$inst getName] [list $x $y]
    puts [format "eco: %s moved %.1f um to the pin of %s (%s ohm)" [$inst getName] \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}] $port $ohms]
}
close $channel

# new and resized cells, the nets on their pins, the nets that kept
# cells left or joined, and the strip nets
set changed {}
set changed_nets $strip_nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
}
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
            foreach name [list $now $was] {
                if {$name ne "" && [$block findNet $name] ne "NULL"} {
                    dict set changed_nets $name 1
                }
            }
        }
    }
}

# The new and resized cells are legalised one site clear of their
# neighbours, and every other cell is locked. A trial that let the cells
# within 10 um of a moved buffer make room for it routed the port nets of
# those cells again, and ll_cm_rx_data[312] went from 533 to 832 ohm.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 && [lsearch -exact $moved $inst] < 0} {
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
foreach inst $moved {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] x0 y0
    puts [format "eco: %s legalised %.1f um from its pin" [$inst getName] [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        incr shifted
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
}
puts "eco: $shifted cells moved"
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

write_db $::env(FLOW_DIR)/5_4_eco_repair.odb
set channel [open $::env(FLOW_DIR)/5_4_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $channel $name
}
close $channel
puts "eco: [llength $changed] new or resized cells, [dict size $changed_nets] nets to route again"
