set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/flow.mk"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "build/flow"}]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        return 99
    }
    return $number
}

# flow settings, a derivative's on top of the release's
set settings {}
foreach file [lsort -unique [list flow/flow.mk $settings_file]] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(FLOW_[A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
set narrow [dict exists $settings FLOW_DIE_WIDTH]
foreach name {FLOW_CORE_UTILIZATION FLOW_ASPECT_RATIO FLOW_MACRO_HALO FLOW_MIN_LAYER FLOW_MAX_LAYER} {
    if {![dict exists $settings $name]} {
        fail "$settings_file does not set $name"
        dict set settings $name ""
    }
}
set utilization_setting [dict get $settings FLOW_CORE_UTILIZATION]
if {$narrow} {
    puts "outline set by FLOW_DIE_WIDTH [dict get $settings FLOW_DIE_WIDTH] and FLOW_DIE_HEIGHT [dict get $settings FLOW_DIE_HEIGHT]"
} else {
    if {![string is double -strict $utilization_setting] || $utilization_setting < 45 || $utilization_setting > 55} {
        fail "FLOW_CORE_UTILIZATION is '$utilization_setting', not about 50"
    }
    if {[dict get $settings FLOW_ASPECT_RATIO] ne "2"} {
        fail "FLOW_ASPECT_RATIO is '[dict get $settings FLOW_ASPECT_RATIO]', not 2"
    }
}
set halo [dict get $settings FLOW_MACRO_HALO]
if {![string is double -strict $halo] || $halo < 2} {
    fail "FLOW_MACRO_HALO is '$halo', below 2 um"
}
if {[layer_number [dict get $settings FLOW_MIN_LAYER]] < 1 || [dict get $settings FLOW_MAX_LAYER] ne "M7"} {
    fail "routing layers are [dict get $settings FLOW_MIN_LAYER] to [dict get $settings FLOW_MAX_LAYER], not within M1 to M7"
}
# a bad halo setting is reported above; the macros are still held to 2 um
if {![string is double -strict $halo]} {
    set halo 2
}

# utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "utilization at the floorplan %.1f%%, core aspect %.2f" $utilization $aspect]
if {$narrow} {
    # The narrow outline holds release 1.0's cells and macros on 80% of its
    # die, so the floorplan stands near 65% and must leave room for repair.
    if {$utilization < 55 || $utilization > 70} {
        fail [format "utilization at the floorplan is %.1f%%, not within 55%% to 70%%" $utilization]
    }
} else {
    if {$utilization < 45 || $utilization > 55} {
        fail [format "utilization at the floorplan is %.1f%%, not about 50%%" $utilization]
    }
    if {$aspect < 1.9 || $aspect > 2.1} {
        fail [format "core aspect ratio is %.2f, not 2" $aspect]
    }
}

# outline of the narrow derivative: at most 80% of release 1.0's die width
# (294.84 um), no taller than release 1.0, and within the area goal
if {$narrow} {
    set floorplan_dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / $floorplan_dbu}]
    set die_height [expr {double([$die dy]) / $floorplan_dbu}]
    set area_limit ""
    set limits [open signoff/cxl_arbmux_narrow.limits.toml]
    set in_goal 0
    foreach line [split [read $limits] "\n"] {
        if {[regexp {^figure\s*=\s*"die_area_um2"} $line]} {
            set in_goal 1
        } elseif {$in_goal && [regexp {^max\s*=\s*([0-9.]+)} $line -> value]} {
            set area_limit $value
            set in_goal 0
        }
    }
    close $limits
    puts [format "die %.3f x %.3f um, %.1f um2, limits width 235.9 um, height 149.58 um, area %s um2" \
        $die_width $die_height [expr {$die_width * $die_height}] $area_limit]
    if {$die_width > 235.9} {
        fail [format "die width is %.3f um, above 235.9 um" $die_width]
    }
    if {$die_height > 149.58} {
        fail [format "die height is %.3f um, above release 1.0's 149.58 um" $die_height]
    }
    if {$area_limit eq ""} {
        fail "no die_area_um2 goal in signoff/cxl_arbmux_narrow.limits.toml"
    } elseif {$die_width * $die_height > $area_limit} {
        fail [format "die area is %.1f um2, above %s um2" [expr {$die_width * $die_height}] $area_limit]
    }
}
odb::dbDatabase_destroy $floorplan_db

# the placed design, or the final one under CHECK_DB
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_1_global_place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SLVT share of the standard cells, and utilization of cells, taps and macros over the core
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "%s: %d cells, SLVT %.1f%%, utilization %.1f%%" [file tail $placed_db] $cells $slvt_share \
    [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
if {$slvt_share > 28.0} {
    fail [format "SLVT share is %.1f%%, above 28%%" $slvt_share]
}

# pin sides and layers
set edges {
    north {M5 M7} {ll_* pt_in*}
    south {M5 M7} {phy_* pt_out* lclk rxclk pclk scan_clk lrst_n rxrst_n}
    west {M4 M6} {apb_* presetn test_mode scan_en scan_in* scan_out*}
}

proc pin_edge {box die} {
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne "M7"} {
                    fail "supply pin $name is on [[$box getTechLayer] getName], not M7"
                }
            }
        }
        continue
    }
    set expected ""
    foreach {edge layers patterns} $edges {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
                set allowed $layers
            }
        }
    }
    if {$expected eq ""} {
        fail "port $name has no edge in the floorplan"
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "port $name has no pin"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set edge [pin_edge $box $die]
            set layer [[$box getTechLayer] getName]
            if {$edge ne $expected || $layer ni $allowed} {
                fail "port $name is on the $edge edge in $layer, expected the $expected edge in [join $allowed { or }]"
            }
        }
    }
}
if {$supply_pins == 0} {
    fail "the block has no supply pins"
}

# clock pins in the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach clock {lclk rxclk pclk scan_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $dbu}]
    if {$offset > 10.0} {
        fail [format "clock pin %s is %.1f um from the middle of the south edge" $clock $offset]
    }
}

# macros: orientation, halo and no rows inside the halo
set halo_dbu [expr {round($halo * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is in [$inst getOrient], not R0 or MY"
    }
    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL" || [$halo_box xMin] < $halo_dbu || [$halo_box yMin] < $halo_dbu || [$halo_box xMax] < $halo_dbu || [$halo_box yMax] < $halo_dbu} {
        fail "macro $name has no halo of $halo um"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu + 1}]
    set y0 [expr {[$box yMin] - $halo_dbu + 1}]
    set x1 [expr {[$box xMax] + $halo_dbu - 1}]
    set y1 [expr {[$box yMax] + $halo_dbu - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            fail "a row reaches into the halo of macro $name"
            break
        }
    }
}
if {$macros != 16} {
    fail "the design has $macros macros, not 16"
}

# keep-outs
set keepouts 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr keepouts
    }
}
puts "macros $macros, soft keep-outs $keepouts"
if {$narrow} {
    puts "keep-outs not required: the packed replay pairs leave no gap narrower than a channel"
} elseif {$keepouts == 0} {
    fail "the floorplan has no soft keep-outs"
}

# scan flops swapped
proc off_chain {name} {
    foreach pattern {u_occ_* *reset_stage* *sync_stage1*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        continue
    }
    if {[string match SDFH* $master]} {
        dict set scan_flops $name 0
        if {[off_chain $name]} {
            fail "$name is a scan flop but must stay off the chains"
        }
    } elseif {[regexp {^DFFHQN?x} $master] && ![off_chain $name]} {
        fail "$name is still a plain $master"
    }
}

# chains: scan_in through SI and QN, with buffers and inverters between, to scan_out
proc clock_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        foreach {prefix domain} {u_occ_lclk lclk u_occ_rxclk rxclk u_pclk_mux pclk} {
            if {[string match $prefix.* $name] || [string match $prefix/* $name]} {
                return $domain
            }
        }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# The next link of a chain: the one SI pin, or the scan_out port, that a net
# reaches directly or through buffers, delay cells and inverters.
proc next_link {net port} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    lappend found end
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return $found
}

set domain_chains {lclk 0 rxclk 0 pclk 0}
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set links [next_link $net "scan_out\[$index\]"]
        if {[llength $links] != 1} {
            break
        }
        if {$links eq "end"} {
            set ended 1
            break
        }
        set inst [lindex $links 0]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $index reaches $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set last $name
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended || $length == 0} {
        fail "chain $index does not run from scan_in\[$index\] through scan flops to scan_out\[$index\]"
        continue
    }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fail "chain $index mixes or misses clock domains: $domains"
        continue
    }
    if {[string match *sync_stage1* $last]} {
        fail "chain $index ends on the synchronizer first stage $last"
    }
    dict incr domain_chains [lindex $domains 0]
    puts "chain $index: [lindex $domains 0], $length flops"
}
if {$domain_chains ne {lclk 14 rxclk 1 pclk 1}} {
    fail "chains per domain are $domain_chains, expected 14 lclk, 1 rxclk and 1 pclk"
}
set missed 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr missed
    }
}
if {$missed > 0} {
    fail "$missed scan flops are on no chain"
}

# spare groups: fixed, every input on the group's tie cell, outputs open,
# within 30 um of every cell and about 1% of the cell area
if {$narrow} {
    set groups {}
    set spare_area 0.0
    set cell_area 0.0
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        set name [$inst getName]
        if {![regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group]} {
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        dict lappend groups $group $inst
        if {![$inst isFixed]} {
            fail "spare cell $name is [$inst getPlacementStatus], not fixed"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [[$other getInst] getName]
                        }
                    }
                }
                if {![string match ${group}_tie $driver]} {
                    fail "spare input $name/[[$iterm getMTerm] getName] is not tied by ${group}_tie"
                }
            } elseif {[$iterm isOutputSignal] && ![string match TIE* $master_name]} {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    fail "spare output $name/[[$iterm getMTerm] getName] drives [$net getName]"
                }
            }
        }
    }
    dict for {group members} $groups {
        set left ""
        set right ""
        foreach inst $members {
            set box [$inst getBBox]
            if {$left eq "" || [$box xMin] < $left} {
                set left [$box xMin]
            }
            if {$right eq "" || [$box xMax] > $right} {
                set right [$box xMax]
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend centres [list [expr {($left + $right) / 2}] $y]
        set kinds [lsort [lmap inst $members {lindex [split [[$inst getMaster] getName] _] 0}]]
        foreach needed {SDFHx1 SDFHx1 TIELOx1} {
            set position [lsearch $kinds $needed]
            if {$position < 0} {
                fail "spare group $group has no $needed"
            } else {
                set kinds [lreplace $kinds $position $position]
            }
        }
    }
    set farthest 0.0
    set farthest_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    set farthest [expr {$farthest / $dbu}]
    set share [expr {100.0 * $spare_area / max($cell_area, 1.0)}]
    puts [format "spares: %d groups, %.1f um2, %.2f%% of the cell area, farthest cell %.1f um from a group (%s)" \
        [dict size $groups] $spare_area $share $farthest $farthest_cell]
    if {[dict size $groups] == 0} {
        fail "the derivative has no spare groups"
    } else {
        if {$farthest > 30.0} {
            fail [format "cell %s is %.1f um from the nearest spare group, above 30 um" $farthest_cell $farthest]
        }
        if {$share < 0.5 || $share > 2.0} {
            fail [format "spare cells are %.2f%% of the cell area, not about 1%%" $share]
        }
    }
}

# nothing above M7
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[layer_number [[$wire getTechLayer] getName]] > 7} {
                fail "supply net [$net getName] has a strap on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

if {[llength $failures] > 0} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
