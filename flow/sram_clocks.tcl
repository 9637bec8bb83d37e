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
# than 25 ps late, moves to the net of its tree, pad nets included, whose loads
# with the stage behind the buffer put the pin closest to 40 ps ahead of the
# mean register arrival at SS. The stage
# (BUFx4, wire and SRAM pin) is taken as the larger of 45 ps plus 0.82 ps per
# um and 40 ps plus 1 ps per um, which fits the stages measured from 28 to
# 133 um within 14 ps (cts21_3). The buffer is placed beside the net's driver.
#
# An lclk pin moved this way is aimed earlier by 0.25 ps per um of its stage.
# The rule rests on the lclk register arrivals read on 5_2_route.odb with
# 5_2_route.spef (215 to 246 ps, runs narrow21_1 and narrow21_2), which the
# final database does not confirm (mean 299.3 ps): there the three long
# read-clock stages come 88 to 102 ps ahead of the mean and the lclk skew at
# the lead is 91.7 ps at SS, over the limit (run narrow21_2, a row in
# signoff/pending). The rxclk pins keep the 40 ps lead.
set lead 40e-12
proc aim_lead {clock distance} {
    return [expr {$clock eq "lclk" ? 0.25e-12 * $distance : 0.0}]
}
proc stage_delay {distance} {
    return [expr {max(45.0 + 0.82 * $distance, 40.0 + $distance) * 1e-12}]
}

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

# ungated nets of the rxclk tree, each with its driver and one load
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
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match sram_clock_buffer_* [$inst getName]]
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

# lclk pins already within 25 ps of the plan keep their net, because a buffer on
# the lclk root or trunk slows the whole register tree (cts21_3)
estimate_parasitics -placement
foreach {clock root} {lclk lclk_root rxclk rxclk_root} {
    set target [expr {[mean_latency $clock [tree_registers $root]] - $lead}]
    set candidates {}
    foreach candidate [candidate_nets $root] {
        lassign $candidate net load box
        lappend candidates [list $net [dict get [sink_latencies $clock [list $load]] slow $load] $box]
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
        set arrival [dict get [sink_latencies $clock [list [$pin getName]]] slow [$pin getName]]
        if {$clock eq "lclk" && $arrival - $target <= 25e-12} {
            continue
        }
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        foreach candidate $candidates {
            lassign $candidate net latency box
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
            set aim [expr {$target - [aim_lead $clock $distance]}]
            set miss [expr {abs($latency + [stage_delay $distance] - $aim)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $latency $distance $box $aim]
            }
        }
        lassign $best miss net latency distance box aim
        if {$clock eq "lclk" && $miss >= $arrival - $target} {
            continue
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts [format "sram_clocks: %s at %.1f ps on %s through %s, loads at %.1f ps, %.1f um away, aiming at %.1f ps" \
            [$pin getName] [expr {$arrival * 1e12}] [$net getName] [$inst getName] [expr {$latency * 1e12}] \
            $distance [expr {$aim * 1e12}]]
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
foreach line [report_tree rxclk rxclk_root] {
    puts "sram_clocks: $line"
}
write_db $::env(FLOW_DIR)/4_2_balance.odb
