# OpenSTA reads a SPEF node "NAME:N" as pin N of instance NAME when an
# instance of that name exists, so a net that shares its name with an
# instance loses its parasitics on reading (STA-1652, "pin NAME:N not
# found"). flow/cts.tcl names each leaf and level buffer and its output net
# alike (lclk_leaf_N, lclk_tree_L_N): on the routed database of route_4 the
# 332 drivers of those nets read no wire capacitance. Each such net is
# renamed here with the suffix _net before any parasitics are written.
proc rename_nets_named_as_instances {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new ${name}_net
        if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            error "cannot rename net $name: $new is taken"
        }
        $net rename $new
        incr renamed
    }
    puts "net names: $renamed nets renamed that shared a name with an instance"
    return $renamed
}
