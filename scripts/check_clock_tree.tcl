if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set skew_limit 80.0
set insertion_limit 350.0
set sram_lead 40.0
set fanout_limit 64
set corners {slow SS fast FF}
set trees {lclk u_occ_lclk rxclk u_occ_rxclk}

# One openroad session is started for each mode, because a session holds only
# one set of constraints. The sessions report to this one, which checks that
# every mode, corner and clock was measured.
if {![info exists ::env(CLOCK_CHECK_MODE)]} {
    set modes [expr {[info exists ::env(CLOCK_CHECK_MODES)] ? $::env(CLOCK_CHECK_MODES) : "func shift capture"}]
    set script [file normalize [info script]]
    set results {}
    set failures 0

    if {![info exists ::env(CLOCK_CHECK_DB)] || ![file readable $::env(CLOCK_CHECK_DB)]} {
        set database [expr {[info exists ::env(CLOCK_CHECK_DB)] ? $::env(CLOCK_CHECK_DB) : "(CLOCK_CHECK_DB not set)"}]
        puts "FAIL no database to read: $database"
        puts "check_clock_tree: FAIL, nothing measured"
        exit 1
    }

    foreach mode $modes {
        if {![file readable constraints/$mode.sdc]} {
            puts "FAIL $mode: constraints/$mode.sdc is missing"
            incr failures
            continue
        }
        set ::env(CLOCK_CHECK_MODE) $mode
        set session [open "|openroad -no_init -no_splash -exit -threads 1 [list $script] 2>@1" r]
        set reported 0
        while {[gets $session line] >= 0} {
            puts $line
            if {[string match "FAIL *" $line]} {
                set reported 1
            }
            if {[regexp {^(PASS|FAIL) (\S+) (\S+) (\S+): insertion} $line -> verdict line_mode corner clock]} {
                dict set results $line_mode $corner $clock $verdict
            }
        }
        if {[catch {close $session} message]} {
            incr failures
            if {!$reported} {
                puts "FAIL $mode: the session ended with an error ([lindex [split $message \n] 0])"
            }
        }
    }

    # a mode, corner or clock without a result counts as a failure
    set passed 0
    set checked 0
    foreach mode $modes {
        if {![file readable constraints/$mode.sdc]} {
            continue
        }
        foreach {corner tag} $corners {
            foreach {clock controller} $trees {
                incr checked
                if {![dict exists $results $mode $tag $clock]} {
                    puts "FAIL $mode $tag $clock: not measured"
                    incr failures
                } elseif {[dict get $results $mode $tag $clock] eq "PASS"} {
                    incr passed
                } else {
                    incr failures
                }
            }
        }
    }
    if {$failures > 0} {
        puts "check_clock_tree: FAIL, $passed of $checked trees within $skew_limit ps skew and $insertion_limit ps insertion"
        exit 1
    }
    puts "check_clock_tree: PASS, $passed of $checked trees within $skew_limit ps skew and $insertion_limit ps insertion"
    exit 0
}

# one mode
set mode $::env(CLOCK_CHECK_MODE)
set database $::env(CLOCK_CHECK_DB)
source flow/libraries.tcl
read_db $database

# tree below each controller
# Buffers, inverters and clock gates are followed, and every other clock pin
# is a sink. The SRAM clock pins are kept apart from the registers.
proc tree_sinks {controller} {
    set block [ord::get_db_block]
    set gate [$block findInst $controller.u_clock_or]
    if {$gate eq "NULL"} {
        error "$controller.u_clock_or is not in the design"
    }
    set registers {}
    set macros {}
    set others {}
    set widest {"" 0}
    set nets [list [[$gate findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend macros [$iterm getName]
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$iterm getName]
            } else {
                lappend others [$iterm getName]
            }
        }
        if {$loads > [lindex $widest 1]} {
            set widest [list [$net getName] $loads]
        }
    }
    return [list $registers $macros $others $widest]
}

set tree_failures 0
foreach {clock controller} $trees {
    lassign [tree_sinks $controller] registers macros others widest
    dict set sinks $clock registers $registers
    dict set sinks $clock macros $macros
    if {[lindex $widest 1] > $fanout_limit} {
        puts "FAIL $mode $clock: no clock tree below $controller, net [lindex $widest 0] drives [lindex $widest 1] loads (a built tree drives at most $fanout_limit)"
        incr tree_failures
    }
    if {[llength $others]} {
        puts "note $mode $clock: [llength $others] clock loads that are neither registers nor SRAMs, first [lindex $others 0]"
    }
}
if {$tree_failures} {
    exit 1
}

# parasitics, then the mode with propagated clocks
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# scan_en is released in shift because OpenSTA passes no rising edge through
# an ICG whose enable is held at 1, which leaves every gated register without
# a clock. No clock path depends on scan_en.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# late arrival of the rising edge at each pin, by corner
proc arrivals {clock pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner path_clock kind]} {
                continue
            }
            if {$path_clock ne $clock} {
                continue
            }
            if {$kind eq "ideal"} {
                error "$clock reaches $name as an ideal clock"
            }
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $corner $name] || $time > [dict get $found $corner $name]} {
                dict set found $corner $name $time
            }
        }
        $paths finish
    }
    return $found
}

# scan_clk drives both trees in shift
set failures 0
foreach {clock controller} $trees {
    set source [expr {$mode eq "shift" ? "scan_clk" : $clock}]
    if {![llength [get_clocks -quiet $source]]} {
        puts "FAIL $mode $clock: clock $source is not defined in constraints/$mode.sdc"
        incr failures
        continue
    }
    if {![[sta::find_clock $source] is_propagated]} {
        puts "FAIL $mode $clock: clock $source is not propagated"
        incr failures
        continue
    }
    set registers [dict get $sinks $clock registers]
    set macros [dict get $sinks $clock macros]
    set register_times [arrivals $source $registers]
    set macro_times [arrivals $source $macros]

    # planned SRAM lead, 40 ps at SS, scaled by the register mean at FF
    set means {}
    foreach {corner tag} $corners {
        if {[dict exists $register_times $corner]} {
            set times [dict values [dict get $register_times $corner]]
            dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }

    foreach {corner tag} $corners {
        if {![dict exists $register_times $corner]} {
            puts "FAIL $mode $tag $clock: $source reaches none of [llength $registers] registers"
            incr failures
            continue
        }
        set times [dict values [dict get $register_times $corner]]
        set missing [expr {[llength $registers] - [llength $times]}]
        set mean [dict get $means $corner]
        set lead [expr {[dict exists $means slow] ? $sram_lead * $mean / [dict get $means slow] : $sram_lead}]

        # SRAM pins count for insertion as they are, and for skew at their planned lead
        set arrivals $times
        set aligned $times
        set unreached 0
        set sram_lines {}
        foreach name $macros {
            if {![dict exists $macro_times $corner $name]} {
                lappend sram_lines "FAIL $mode $tag $clock: SRAM $name not reached by $source"
                incr unreached
                continue
            }
            set time [dict get $macro_times $corner $name]
            lappend arrivals $time
            lappend aligned [expr {$time + $lead}]
            lappend sram_lines [format "sram %s %s %s: %s at %.1f ps, %+.1f ps from the register mean, %+.1f ps from its planned lead of %.1f ps" \
                $mode $tag $clock $name $time [expr {$time - $mean}] [expr {$time + $lead - $mean}] $lead]
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {[tcl::mathfunc::max {*}$aligned] - [tcl::mathfunc::min {*}$aligned]}]
        set verdict [expr {$skew <= $skew_limit && $high <= $insertion_limit && $missing == 0 && $unreached == 0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        set line [format "%s %s %s %s: insertion %.1f to %.1f ps, register mean %.1f ps, skew %.1f ps, %d registers and %d SRAM pins from %s" \
            $verdict $mode $tag $clock $low $high $mean $skew [llength $times] [expr {[llength $macros] - $unreached}] $source]
        if {$missing} {
            append line ", $missing registers not reached"
        }
        puts $line
        puts [format "registers %s %s %s: %.1f to %.1f ps" $mode $tag $clock \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        foreach sram_line $sram_lines {
            puts $sram_line
        }
    }
}
exit [expr {$failures > 0}]
