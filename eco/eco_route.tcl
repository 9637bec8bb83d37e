source flow/libraries.tcl
read_db $::env(ECO_DIR)/$::env(ECO_ROUTE_FROM).odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)

# the changed nets lose their wires, and so do the kept nets that
# eco/boundary_nets.py finds with an end on a gcell line on one of their own
# pins, which stop the route otherwise (DRT-1231)
set block [ord::get_db_block]
proc read_names {path} {
    set channel [open $path]
    set text [string trim [read $channel]]
    close $channel
    return [expr {$text eq "" ? {} : [split $text "\n"]}]
}
set changed [read_names $::env(ECO_DIR)/$::env(ECO_ROUTE_NETS)]
set boundary [read_names $::env(ECO_DIR)/$::env(ECO_ROUTE_TO)_boundary_nets.txt]
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
puts "eco: [llength $changed] changed nets, [destroy_wires $changed] of them still had wires"
puts "eco: [llength $boundary] kept nets with an end on a gcell line on their own pin, [destroy_wires $boundary] wires removed"

# a pin that still stops the route has its net routed again, three times at most
set violations $::env(ECO_DIR)/$::env(ECO_ROUTE_TO)_drc.rpt
set restarts {}
while 1 {
    file delete $violations
    set failed [catch {
        detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1
    } message]
    if {!$failed} {
        break
    }
    set channel [open $::env(ECO_ROUTE_LOG)]
    set text [read $channel]
    close $channel
    set stops [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $stops] || [llength $restarts] >= 3} {
        error $message
    }
    set pin_name [lindex $stops end]
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error $message
    }
    set net [$iterm getNet]
    lappend restarts "[$net getName] ($pin_name)"
    puts "eco: DRT-1231 on $pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: route restarts after DRT-1231: [llength $restarts]"
foreach restart $restarts {
    puts "eco: restart for $restart"
}

set markers 0
if {[file exists $violations]} {
    set channel [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: router markers $markers"
write_db $::env(ECO_DIR)/$::env(ECO_ROUTE_TO).odb
if {$markers != 0} {
    error "eco: detailed route left $markers markers, see $violations"
}
