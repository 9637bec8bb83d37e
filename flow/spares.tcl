source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_1_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]

# Spare groups stand on a grid over the core, each one row of cells with one
# tie cell for every input. They are placed and fixed before the timing
# repair, so legalization moves the logic around them.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set masters {}
foreach name $::env(FLOW_SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend masters $master
}
set group_width [$tie_master getWidth]
foreach master $masters {
    incr group_width [$master getWidth]
}

lassign $::env(FLOW_SPARE_PITCH) pitch_x pitch_y
set columns [expr {max(1, round([$core dx] / double($pitch_x * $dbu)))}]
set rows_of_groups [expr {max(1, round([$core dy] / double($pitch_y * $dbu)))}]

# taken intervals of each row, from taps and the groups already placed
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_x {row_box x width} {
    global taken site
    set x0 [$row_box xMin]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    set x [expr {max($x, $x0)}]
    set intervals [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
    for {set tries 0} {$tries < 8} {incr tries} {
        if {$x + $width > [$row_box xMax]} {
            return ""
        }
        set clash ""
        foreach interval $intervals {
            lassign $interval start end
            if {$x < $end && $start < $x + $width} {
                set clash $end
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {$x0 + (($clash - $x0 + $site - 1) / $site) * $site}]
    }
    return ""
}

proc place_group {target_x target_y width} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x [free_x $box [expr {$target_x - $width / 2}] $width]
        if {$x eq ""} {
            set x [free_x $box [$box xMin] $width]
            if {$x eq "" || $x > $target_x} {
                set x [free_x $box [expr {max([$box xMin], [$box xMax] - $width)}] $width]
            }
        }
        if {$x eq ""} {
            continue
        }
        set distance [expr {abs($x + $width / 2 - $target_x) + abs([$box yMin] - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

set groups 0
set cells 0
set area 0
set spare_file [open $::env(FLOW_DIR)/reports/spares.txt w]
puts $spare_file "# group x_um y_um cells"
for {set row_index 0} {$row_index < $rows_of_groups} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set target_x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set target_y [expr {[$core yMin] + round(($row_index + 0.5) * [$core dy] / $rows_of_groups)}]
        set place [place_group $target_x $target_y $group_width]
        if {$place eq ""} {
            error "spares: no room for group $column $row_index"
        }
        lassign $place distance x y orient
        dict lappend taken $y [list $x [expr {$x + $group_width}]]
        set prefix "spare_${column}_${row_index}"

        # one tie cell drives every input of the group
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        set placed [list $tie]
        set index 0
        foreach master $masters {
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split [$master getName] _] 0]]_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend placed $inst
            incr index
        }

        set cursor $x
        foreach inst $placed {
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            incr cursor [[$inst getMaster] getWidth]
            incr cells
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
        }
        puts $spare_file [format "%s %.3f %.3f %d" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $placed]]
        incr groups
    }
}
close $spare_file

# Supplies are connected before dont_touch is set, which global_connect
# would skip. The flops stay free, since the clock tree builder stops on a
# dont_touch flop.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch true
        }
        if {[string match *_tie [$inst getName]]} {
            [[$inst findITerm L] getNet] setDoNotTouch true
        }
    }
}
puts [format "spares: %d groups of %d cells, %d cells, %.1f um2" $groups [expr {[llength $masters] + 1}] $cells $area]
write_db $::env(FLOW_DIR)/3_1_global_place.odb
