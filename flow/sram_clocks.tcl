source flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_2_balance.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/checks.tcl
source flow/clock_tree.tcl

set_dont_use $excluded_cells
set_wire_rc -clock -layer M5
read_constraints constraints/flow.sdc
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The balance stage hangs each SRAM clock buffer on the tree net whose loads
# come closest to the plan, within 60 um where it can, and pads the rxclk root
# afterwards. The pins far from every early net then come late, the rxclk
# write clocks at 356 to 384 ps and two lclk read clocks of the elastic buffer
# 55 ps after their plan (cts21_1). Here each rxclk pin, and each lclk pin more
# than 25 ps late, moves to the net of its tree, pad nets included, from which
# a chain of BUFx4 puts the pin closest to 40 ps ahead of the mean register
# arrival at SS.
#
# A single buffer driving 110 to 133 um of wire came 15 to 51 ps off the
# placement estimate after global routing, earlier or later (narrow21_1,
# narrow21_2), and the final database of narrow21_2 kept the offsets, which
# left the lclk skew at the lead over the limit. The chain therefore has one
# buffer for every 30 um of the path, placed evenly from the net's driver to
# the pin, and more buffers near the pin where the pin would still be early.
# Its delay is then mostly cell delay, so the estimate depends little on the
# wire. The count is set on the placement estimate after legalisation, in up
# to three rounds.
set lead 40e-12
set segment_reach 30.0
set stage_limit 16
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc tree_registers {root} {
    set registers {}
    foreach sink [tree_sinks $root] {
        if {![lindex $sink 1]} {
            lappend registers [lindex $sink 0]
        }
    }
    return $registers
}

proc mean_latency {clock registers} {
    set times [dict values [dict get [sink_latencies $clock $registers] slow]]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_latency {clock pin} {
    return [dict get [sink_latencies $clock [list $pin]] slow $pin]
}

proc is_stage_buffer {inst} {
    return [regexp {^sram_clock_(buffer|delay)_} [$inst getName]]
}

# ungated nets of the tree, each with its driver and one load
proc candidate_nets {root} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {$load eq ""} {
                set load [$iterm getName]
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![is_stage_buffer $inst]
                && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        if {$load ne "" && [$net getFirstOutput] ne "NULL"} {
            lappend found [list $net $load [[[$net getFirstOutput] getInst] getBBox]]
        }
    }
    return $found
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer between the pin and its driver
proc add_stage {pin name x y} {
    global buffer_master
    set block [ord::get_db_block]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    set inner [odb::dbNet_create $block ${name}_in]
    $inner setSigType [$net getSigType]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stage delays at SS on the placement estimate (cts21_6): a BUFx4 driving the
# next one 23 to 28 um away takes about 34 ps, the last one, driving the SRAM
# pin, 45 ps plus 0.82 ps per um.
proc chain_delay {distance segments count} {
    set length [expr {$distance / $segments}]
    return [expr {(($segments - 1) * (22.0 + 0.5 * $length) + ($count - $segments) * 22.0
        + 45.0 + 0.82 * $length) * 1e-12}]
}
set extra_delay 25e-12
# The rxclk root, driven by the controller's OR2x2, and the BUFx2 pad chain
# behind it lie in front of every rxclk register, so an rxclk chain hangs on a
# pad net rather than the root, and no more than two on one net.
set moved {}
set hung {}
estimate_parasitics -placement
foreach {clock root} {lclk lclk_root rxclk rxclk_root} {
    set target [expr {[mean_latency $clock [tree_registers $root]] - $lead}]
    set candidates {}
    foreach candidate [candidate_nets $root] {
        lassign $candidate net load box
        if {$clock eq "rxclk" && [$net getName] eq $root} {
            continue
        }
        lappend candidates [list $net [pin_latency $clock $load] $box]
    }
    foreach inst [$block getInsts] {
        if {![string match sram_clock_buffer_* [$inst getName]]} {
            continue
        }
        set pin ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set pin $iterm
            }
        }
        if {$pin eq "" || ([[$pin getMTerm] getName] eq "wclk") != ($clock eq "rxclk")} {
            continue
        }
        set arrival [pin_latency $clock [$pin getName]]
        if {$clock eq "lclk" && $arrival - $target <= 25e-12} {
            continue
        }
        lassign [box_center [$pin getBBox]] x y
        set best ""
        foreach candidate $candidates {
            lassign $candidate net latency box
            if {$clock eq "rxclk" && [dict exists $hung [$net getName]] && [dict get $hung [$net getName]] >= 2} {
                continue
            }
            lassign [box_center $box] net_x net_y
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            set segments [expr {max(1, int(ceil($distance / $segment_reach)))}]
            for {set count $segments} {$count <= $stage_limit} {incr count} {
                set miss [expr {abs($latency + [chain_delay $distance $segments $count] - $target)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $net $latency $distance $box $segments $count]
                }
            }
        }
        lassign $best miss net latency distance box segments count
        if {$clock eq "lclk" && $miss >= $arrival - $target} {
            continue
        }

        # the first buffer beside the driver, the others along the path
        dict incr hung [$net getName]
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        lassign [box_center $box] start_x start_y
        $inst setLocation $start_x $start_y
        set name [$inst getName]
        regsub {^sram_clock_buffer_} $name {} index
        set chain {}
        for {set stage 1} {$stage < $count} {incr stage} {
            set fraction [expr {double(min($stage, $segments - 1)) / $segments}]
            set stage_x [expr {int($start_x + ($x - $start_x) * $fraction)}]
            set stage_y [expr {int($start_y + ($y - $start_y) * $fraction)}]
            lappend chain [[add_stage $pin sram_clock_delay_${index}_$stage $stage_x $stage_y] getName]
        }
        set end_fraction [expr {double($segments - 1) / $segments}]
        dict set moved [$pin getName] [dict create clock $clock root $root net_latency $latency count $count \
            segments $segments chain $chain next $count \
            end_x [expr {int($start_x + ($x - $start_x) * $end_fraction)}] \
            end_y [expr {int($start_y + ($y - $start_y) * $end_fraction)}] index $index]
        puts [format "sram_clocks: %s at %.1f ps on %s through %s and %d more, loads at %.1f ps, %.1f um away, aiming at %.1f ps" \
            [$pin getName] [expr {$arrival * 1e12}] [$net getName] $name [expr {$count - 1}] \
            [expr {$latency * 1e12}] $distance [expr {$target * 1e12}]]
    }
}

# count of each chain on the legalised placement
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set targets {}
    foreach {clock root} {lclk lclk_root rxclk rxclk_root} {
        dict set targets $clock [expr {[mean_latency $clock [tree_registers $root]] - $lead}]
    }
    set changed 0
    dict for {pin_name entry} $moved {
        set clock [dict get $entry clock]
        set arrival [pin_latency $clock $pin_name]
        set error [expr {$arrival - [dict get $targets $clock]}]
        set steps [expr {int(round(-$error / $extra_delay))}]
        set extra [expr {[dict get $entry count] - [dict get $entry segments]}]
        set steps [expr {max($steps, -$extra)}]
        puts [format "sram_clocks: round %d: %s at %.1f ps, %+.1f ps from its aim, %d stages, %+d" $round \
            $pin_name [expr {$arrival * 1e12}] [expr {$error * 1e12}] [dict get $entry count] $steps]
        if {$steps == 0} {
            continue
        }
        set pin [$block findITerm $pin_name]
        if {$steps > 0} {
            for {set step 0} {$step < $steps} {incr step} {
                set stage [dict get $entry next]
                dict lappend entry chain [[add_stage $pin sram_clock_delay_[dict get $entry index]_$stage \
                    [dict get $entry end_x] [dict get $entry end_y]] getName]
                dict set entry next [expr {$stage + 1}]
            }
        } else {
            for {set step 0} {$step < -$steps} {incr step} {
                set last [lindex [dict get $entry chain] end]
                remove_buffers $last
                dict set entry chain [lrange [dict get $entry chain] 0 end-1]
            }
        }
        dict set entry count [expr {[dict get $entry count] + $steps}]
        dict set moved $pin_name $entry
        set changed 1
    }
    if {!$changed} {
        break
    }
}

# The buffers on the pad nets slow the pad chain by about 25 ps once they are
# legalized, so the last pads are taken off again while the rxclk mean of
# scan_clk at SS is more than 15 ps past the lclk tree's.
set scan_target [mean_latency scan_clk [tree_registers lclk_root]]
for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_latency scan_clk [tree_registers rxclk_root]]
    set last -1
    foreach inst [$block getInsts] {
        if {[regexp {^rxclk_root_pad_buffer_([0-9]+)$} [$inst getName] -> number] && $number > $last} {
            set last $number
        }
    }
    if {$mean - $scan_target <= 15e-12 || $last < 0} {
        break
    }
    remove_buffers rxclk_root_pad_buffer_$last
    puts [format "sram_clocks: rxclk_root_pad_buffer_%d taken off, scan_clk mean %.1f ps against %.1f ps" $last \
        [expr {$mean * 1e12}] [expr {$scan_target * 1e12}]]
}

global_connect
detailed_placement
estimate_parasitics -placement
foreach {clock root} {lclk lclk_root rxclk rxclk_root} {
    foreach line [report_tree $clock $root] {
        puts "sram_clocks: $line"
    }
}
write_db $::env(FLOW_DIR)/4_2_balance.odb
