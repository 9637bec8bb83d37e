# Global route of the placed database, ahead of the clock trees, to judge a
# floorplan: overflow from the router, and a map of the usage of each gcell
# over the capacity that the layer adjustments leave.
source flow/libraries.tcl
read_db $::env(FLOW_CONGESTION_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M5-$::env(FLOW_MAX_LAYER)
foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report $::env(FLOW_CONGESTION_REPORT)
file delete $report
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
set overflow 0
if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "congestion: $overflow congested gcells"

# usage and capacity of M2 to M7 in each gcell, as the router left them
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set columns [expr {[llength [$grid getGridX]] - 1}]
set rows [expr {[llength [$grid getGridY]] - 1}]
set layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set ratios [lrepeat $rows [lrepeat $columns 0.0]]
set capacity_total 0.0
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set usage 0.0
        set capacity 0.0
        foreach layer $layers {
            set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
            set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        }
        set capacity_total [expr {$capacity_total + $capacity}]
        lset ratios $y $x [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}]
    }
}
if {$capacity_total <= 0.0} {
    error "congestion: the gcell grid holds no capacity"
}

# map: white below 50% of the tracks, then yellow to red at 100% and above
set scale 4
set width [expr {$columns * $scale}]
set height [expr {$rows * $scale}]
set palette {255 255 255}
for {set level 1} {$level <= 10} {incr level} {
    lappend palette 255 [expr {255 - 20 * $level}] [expr {120 - 12 * $level}]
}
set histogram [lrepeat 11 0]
set pixels ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
        set ratio [lindex $ratios $y $x]
        set level [expr {$ratio < 0.5 ? 0 : min(10, int(($ratio - 0.5) * 20) + 1)}]
        lset histogram $level [expr {[lindex $histogram $level] + 1}]
        lappend line {*}[lrepeat $scale $level]
    }
    for {set copy 0} {$copy < $scale} {incr copy} {
        append pixels [binary format cc* 0 $line]
    }
}
puts "congestion: $columns x $rows gcells"
puts "congestion: gcells below 50% of their tracks [lindex $histogram 0], then by 5% steps [lrange $histogram 1 end]"
source flow/png.tcl
write_png $::env(FLOW_CONGESTION_MAP) $width $height $palette $pixels
