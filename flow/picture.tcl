# Draws a database as a small PNG: macros, flops, clock-tree cells, other
# cells, soft keep-outs and pins, without wires, straps or fill. Tcl's own
# zlib writes the file.
read_db $::env(FLOW_PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set width 1000
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# white, core, keep-out, cell, flop, macro, pin, clock-tree cell, spare cell
set palette {255 255 255  232 232 232  244 199 195  74 120 194  224 144 42  85 85 85  0 0 0  200 30 30  20 160 60}

set row [lrepeat $width 0]
set canvas [lrepeat $height $row]

proc fill_box {box color} {
    global canvas scale width height die
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
    set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
    set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset canvas $y $x $color
        }
    }
}

fill_box [$block getCoreArea] 1
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        fill_box [$blockage getBBox] 2
    }
}
# Clock cells are found from the clock ports down through buffers,
# inverters, gates and the controllers' clock OR, up to the register and
# SRAM clock pins.
set clock_cells {}
set nets {}
foreach port {lclk rxclk pclk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB|ICG|OR2)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        fill_box [$inst getBBox] 5
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    } elseif {[regexp {^ICG} $name] || [dict exists $clock_cells [$inst getName]]} {
        fill_box [$inst getBBox] 7
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        fill_box [$inst getBBox] 4
    } else {
        fill_box [$inst getBBox] 3
    }
}
# spare cells last, drawn 1 um taller so that a group shows at this scale
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        fill_box [odb::new_Rect [$box xMin] [expr {[$box yMin] - $dbu / 2}] [$box xMax] [expr {[$box yMax] + $dbu / 2}]] 8
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        fill_box [$bpin getBBox] 6
    }
}

set pixels ""
foreach line $canvas {
    append pixels [binary format cc* 0 $line]
}
source flow/png.tcl
write_png $::env(FLOW_PICTURE) $width $height $palette $pixels
