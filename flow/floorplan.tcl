set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source flow/libraries.tcl
source flow/scan_swap.tcl

read_verilog $::env(FLOW_NETLIST)
link_design cxl_arbmux

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width 0.054
set row_height 0.27

# The margin leaves room for the pins outside the rows and the straps.
set margin 2.16

# core from the utilization and aspect ratio, or from a fixed die outline
if {[info exists ::env(FLOW_DIE_WIDTH)]} {
    set core_width [expr {floor(($::env(FLOW_DIE_WIDTH) - 2 * $margin) / $site_width + 1e-6) * $site_width}]
    set core_height [expr {floor(($::env(FLOW_DIE_HEIGHT) - 2 * $margin) / $row_height + 1e-6) * $row_height}]
} else {
    set utilization [expr {$::env(FLOW_CORE_UTILIZATION) / 100.0}]
    set aspect $::env(FLOW_ASPECT_RATIO)
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
set core_x0 $margin
set core_y0 $margin
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# bit slices: bits 255:0 in the west half, 511:256 in the east half, with the
# pass-through and the CRC trees in the central strip
set strip_width [expr {[info exists ::env(FLOW_STRIP_WIDTH)] ? $::env(FLOW_STRIP_WIDTH) : 40.0}]
set half_width [expr {($core_width - $strip_width) / 2.0}]
set bit_pitch [expr {$half_width / 256.0}]
set strip_x0 [expr {$core_x0 + $half_width}]
set strip_x1 [expr {$strip_x0 + $strip_width}]

proc bit_x {bit} {
    global core_x0 strip_x1 bit_pitch
    if {$bit < 256} {
        return [expr {$core_x0 + ($bit + 0.5) * $bit_pitch}]
    }
    return [expr {$strip_x1 + ($bit - 256 + 0.5) * $bit_pitch}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc macro_at {inst x y orientation} {
    global core_x0 core_y0 site_width row_height dbu
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# macros, found by master and name
set replay_master [[ord::get_db] findMaster fakeram_256x128]
set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set replay_width [expr {[$replay_master getWidth] / double($dbu)}]
set replay_height [expr {[$replay_master getHeight] / double($dbu)}]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set channel 20.0

# On a packed outline the two pairs of a half fill it, back to back and
# against the core edge and the strip, with 0.12 um between backs so that
# snapping to the site never makes two macros overlap.
if {[info exists ::env(FLOW_REPLAY_PACKED)]} {
    set channel [expr {floor(($half_width / 2.0 - 2 * $replay_width - 0.12) / $site_width) * $site_width}]
}
puts [format "floorplan: strip %.2f um, bit pitch %.3f um, replay channel %.2f um" $strip_width $bit_pitch $channel]

# PHY register rows under the elastic buffer, and a gap above it
set band_gap [expr {[info exists ::env(FLOW_BAND_GAP)] ? $::env(FLOW_BAND_GAP) : 8.1}]
set regfile_y [expr {$core_y0 + 6.48}]
set replay_y [expr {$regfile_y + $regfile_height + $band_gap}]
if {$replay_y + $replay_height + 10.0 > $core_y0 + $core_height} {
    error "floorplan: core height $core_height um leaves no north band"
}

set replay_count 0
set regfile_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {u_replay_buffer.*u_bank([01])_slice([0-3])} $name -> bank slice]} {
        set center [expr {(([bit_x [expr {128 * $slice}]] + [bit_x [expr {128 * $slice + 127}]]) / 2.0)}]
        if {$bank == 0} {
            macro_at $inst [expr {$center - $channel / 2.0 - $replay_width}] $replay_y MY
        } else {
            macro_at $inst [expr {$center + $channel / 2.0}] $replay_y R0
        }
        incr replay_count
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_elastic_buffer.*u_slice([0-7])} $name -> slice]} {
        set center [expr {(([bit_x [expr {64 * $slice}]] + [bit_x [expr {64 * $slice + 63}]]) / 2.0)}]
        set orientation [expr {$slice < 4 ? "MY" : "R0"}]
        macro_at $inst [expr {$center - $regfile_width / 2.0}] $regfile_y $orientation
        incr regfile_count
    }
}
if {$replay_count != 8 || $regfile_count != 8} {
    error "floorplan: placed $replay_count replay and $regfile_count elastic-buffer macros, expected 8 of each"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# scan flops
puts "floorplan: [swap_scan_flops $block] flops swapped for SDFH"

# pins, snapped to the nearest track without a note for each
suppress_message PPL 70

proc pin_at {name layer x y} {
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    if {$layer in {M5 M7}} {
        set size [list $width 0.2]
    } else {
        set size [list 0.2 $width]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc spread {names layers x0 x1 y0 y1} {
    set count [llength $names]
    set index 0
    foreach name $names {
        set fraction [expr {($index + 0.5) / $count}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        pin_at $name $layer [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die_top [expr {$core_height + 2 * $margin}]

# bit k of every data bus at one x on both edges
for {set bit 0} {$bit < 512} {incr bit} {
    set x [bit_x $bit]
    set step [expr {$bit_pitch / 4.0}]
    pin_at "ll_io_tx_data\[$bit\]" M5 [expr {$x - 1.5 * $step}] $die_top
    pin_at "ll_cm_tx_data\[$bit\]" M7 [expr {$x - 0.5 * $step}] $die_top
    pin_at "ll_io_rx_data\[$bit\]" M5 [expr {$x + 0.5 * $step}] $die_top
    pin_at "ll_cm_rx_data\[$bit\]" M7 [expr {$x + 1.5 * $step}] $die_top
    pin_at "phy_tx_data\[$bit\]" M5 [expr {$x - $step}] 0
    pin_at "phy_rx_data\[$bit\]" M7 [expr {$x + $step}] 0
}

# central strip: pass-through bits around the handshakes, clocks and resets
set north_controls {ll_io_tx_valid ll_io_tx_sof ll_io_tx_ready ll_cm_tx_valid ll_cm_tx_sof ll_cm_tx_ready
    ll_io_rx_valid ll_io_rx_sof ll_io_rx_ready ll_cm_rx_valid ll_cm_rx_sof ll_cm_rx_ready}
set south_controls {phy_tx_valid phy_tx_hold phy_link_up lrst_n lclk rxclk pclk scan_clk rxrst_n
    phy_rx_valid phy_rx_sof}
set north_pins [concat [bus pt_in 0 263] $north_controls [bus pt_in 264 527]]
set south_pins [concat [bus pt_out 0 263] $south_controls [bus pt_out 264 527]]
spread $north_pins {M5 M7} [expr {$strip_x0 + 0.5}] [expr {$strip_x1 - 0.5}] $die_top $die_top
spread $south_pins {M5 M7} [expr {$strip_x0 + 0.5}] [expr {$strip_x1 - 0.5}] 0 0

# west edge: APB, test controls and chain ends
set west_pins [concat [bus apb_paddr 0 11] apb_psel apb_penable apb_pwrite [bus apb_pwdata 0 31] \
    [bus apb_prdata 0 31] apb_pready apb_pslverr presetn test_mode scan_en \
    [bus scan_in 0 15] [bus scan_out 0 15]]
spread $west_pins {M4 M6} 0 0 [expr {$die_top - 10.0}] 10.0

# taps, with rows cut back around the macros
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(FLOW_MACRO_HALO) \
    -halo_width_y $::env(FLOW_MACRO_HALO)

# supply grid
source flow/pdn.tcl

# Soft keep-outs fill the narrow gaps between replay macro pairs and beside
# the core edge, so that their mouths stay free for the bits that pass them.
set replay_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $replay_master} {
        set box [$inst getBBox]
        lappend replay_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        set band_bottom [expr {[$box yMin] / double($dbu)}]
        set band_top [expr {[$box yMax] / double($dbu)}]
    }
}
set start $core_x0
foreach box [concat [lsort -real -index 0 $replay_boxes] [list [list [expr {$core_x0 + $core_width}] 0]]] {
    set end [lindex $box 0]
    if {$end - $start > 0.5 && $end - $start < $channel - 1.0} {
        create_blockage -region [list $start $band_bottom $end $band_top] -soft
    }
    set start [lindex $box 1]
}

write_db $::env(FLOW_DIR)/2_floorplan.odb
