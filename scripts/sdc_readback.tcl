# One session of the read-back of a standalone SDC (scripts/check_sdc_readback.py).
#
# READBACK_SIDE=block: the routed database, the flow's parasitics and the
#   project's own constraints/MODE.sdc, as the flow's mode reports read them
#   (run by openroad).
# READBACK_SIDE=standalone: only delivered views, as a chip team reads them:
#   the netlist, the SPEF and the standalone SDC of the mode (run by sta).
# Both load the SS libraries as corner slow and the FF libraries as corner
# fast. Each writes, for setup at slow and hold at fast, the worst slack and
# TNS and the worst slack of every timed endpoint to READBACK_OUT.

# sta has suppress_msg where openroad has suppress_message
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}
source flow/views_libraries.tcl

set side $::env(READBACK_SIDE)
set mode $::env(READBACK_MODE)
set views $::env(VIEWS_DIR)

define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast

if {$side eq "block"} {
    read_db $::env(VIEWS_DB)
    set spef [file rootname $::env(VIEWS_DB)].spef
    set sdc constraints/$mode.sdc
} elseif {$side eq "standalone"} {
    read_verilog $views/cxl_arbmux.v
    link_design cxl_arbmux
    set spef $views/cxl_arbmux.spef
    set sdc $::env(READBACK_SDC)
} else {
    error "READBACK_SIDE must be block or standalone, not $side"
}
foreach file [list $spef $sdc] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# the constraint files of the project test this flag; write_sdc has resolved it
set ::clock_tree_built 1
read_sdc $sdc

set output [open $::env(READBACK_OUT) w]
puts $output "side $side mode $mode sdc $sdc"
foreach {check corner delay} {setup slow max hold fast min} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set count 0
    foreach path $paths {
        set slack [get_property $path slack]
        # a path without a required time (unconstrained) has no slack to compare
        if {![string is double -strict $slack]} {
            continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $output [format "endpoint %s %s %.3f" $check $endpoint $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        incr count
    }
    if {$count == 0} {
        error "no timed endpoint for $check at $corner"
    }
    puts $output [format "summary %s endpoints %d worst %.3f tns %.3f" $check $count $worst $total]
}
close $output
