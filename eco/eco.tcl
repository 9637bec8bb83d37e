source flow/libraries.tcl
read_db $::env(ECO_START)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $excluded_cells

# the global route keeps the guides of the start and routes the nets that change
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
global_route -start_incremental

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# nets of the plan: an existing net by its name, a new one for eco_*, and a
# tie cell of its own for each pin tied to a constant
set changed_nets {}
set tie_count 0
proc plan_net {name} {
    global changed_nets
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "eco: no net $name"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    dict set changed_nets [$net getName] 1
    return $net
}

proc connect_pin {inst pin name} {
    global tie_count changed_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    if {[string index $name 0] eq "'"} {
        set block [ord::get_db_block]
        set master [expr {[string index $name 1] eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_[incr tie_count]]
        set net [plan_net eco_tie_${tie_count}_net]
        [$tie findITerm [expr {[string index $name 1] eq "1" ? "H" : "L"}]] connect $net
        $iterm connect $net
        return
    }
    $iterm connect [plan_net $name]
}

# new gates
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach connection $connections {
        connect_pin $inst {*}$connection
    }
    lappend new_cells $inst
}

# rewired inputs of registers, clock gates and macros
foreach change $eco_rewired {
    lassign $change name pin old_net new_net
    connect_pin [find_inst $name] $pin $new_net
}

# New registers become the scan twin of their synthesized flop. Each takes the
# clock leaf and chain of a register of its own unit that its next state reads,
# and goes into the chain just ahead of it.
set new_registers {}
foreach register $eco_registers {
    lassign $register name master connections outputs reference
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach connection $connections {
        connect_pin $flop {*}$connection
    }
    [$flop findITerm QN] connect [plan_net [lindex $outputs 0]]
    set neighbour [find_inst $reference]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
        dict set changed_nets [[[$neighbour findITerm $pin] getNet] getName] 1
    }
    set chain [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    [$flop findITerm SI] connect $chain
    [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set changed_nets [$chain getName] 1
    puts "eco: register $name on [[[$flop findITerm CLK] getNet] getName], chain ahead of $reference"
    lappend new_cells $flop
    lappend new_registers $flop
}
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

# Each new cell starts at the centre of the cells that it connects to, the
# new ones placed in order, then it is legalized one site clear of its
# neighbours. No start cell moves: they are locked, and the fill around the new
# cells is taken out here and put back by the finishing stage.
proc centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
        $inst setPlacementStatus LOCKED
    }
}
set waiting $new_cells
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set location [centre $inst $placed]
        if {$location eq {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $next] == [llength $waiting]} {
        error "eco: [llength $next] new cells connect to no placed cell"
    }
    set waiting $next
}

# A new load of a signal that release 1.0 carries on to the new cell's place
# through a buffer takes that buffer's copy, not the signal's own net: an input
# port that drove one buffer beside it would otherwise drive a wire across
# half the die. Of the signal's net and the nets of the buffers that it drives
# (down the buffer chain), the new pin takes the one with a release 1.0 pin
# nearest to the new cell, and the signal's own net unless another is nearer
# by 10 um or more. A new load of an input port always takes a buffered copy
# where there is one, since a port meets logic only through a buffer.
proc pin_distance {net inst} {
    lassign [$inst getLocation] x y
    set best {}
    foreach iterm [$net getITerms] {
        if {[string match eco_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $d < $best} {
            set best $d
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$best eq {} || $d < $best} {
                set best $d
            }
        }
    }
    return $best
}
proc buffer_copies {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match eco_* [$inst getName]] || ![regexp {^BUFx} $master] || ![$iterm isInputSignal]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend copies {*}[buffer_copies [$out getNet]]
            }
        }
    }
    return $copies
}
set copied 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set own [pin_distance $net $inst]
        if {$own eq {}} {
            continue
        }
        set best $net
        set best_distance $own
        foreach copy [lrange [buffer_copies $net] 1 end] {
            set d [pin_distance $copy $inst]
            if {$d ne {} && $d < $best_distance} {
                set best $copy
                set best_distance $d
            }
        }
        # an input port meets logic only through its buffer
        set port [expr {[llength [$net getBTerms]] > 0}]
        if {$port && $best eq $net} {
            foreach copy [lrange [buffer_copies $net] 1 end] {
                set d [pin_distance $copy $inst]
                if {$d ne {} && ($best eq $net || $d < $best_distance)} {
                    set best $copy
                    set best_distance $d
                }
            }
        }
        if {$best ne $net && ($port || $own - $best_distance >= 10 * $dbu)} {
            $iterm disconnect
            $iterm connect $best
            dict set changed_nets [$best getName] 1
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] takes [$best getName], the buffered copy of [$net getName]\
                ([expr {$own / $dbu}] um to [expr {$best_distance / $dbu}] um)"
            incr copied
        }
    }
}
puts "eco: $copied new pins take a buffered copy of their signal"

# fill is taken out only around the new cells, three rows high and 6 um wide
set fill_rows {}
foreach inst [$block getInsts] {
    if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set x0 [expr {$x - 3 * $dbu}]
    set x1 [expr {$x + 3 * $dbu + [[$inst getMaster] getWidth]}]
    dict for {row items} $fill_rows {
        if {$row < $y - $row_height || $row > $y + $row_height} {
            continue
        }
        foreach item $items {
            lassign $item left right filler
            if {$right > $x0 && $left < $x1 && ![dict exists $removed $filler]} {
                dict set removed $filler 1
            }
        }
    }
}
foreach filler [dict keys $removed] {
    odb::dbInst_destroy $filler
}
set removed_fill [dict size $removed]

foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $new_cells {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $new_cells] new cells ([llength $new_registers] registers), $removed_fill fill cells taken out"
global_route -end_incremental

write_db $::env(ECO_DIR)/1_eco_place.odb
set channel [open $::env(ECO_DIR)/eco_nets.txt w]
foreach name [dict keys $changed_nets] {
    puts $channel $name
}
close $channel
puts "eco: [dict size $changed_nets] nets changed"
