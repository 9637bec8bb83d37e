# a copy of a database with every LVT cell swapped for its SLVT twin, which the
# floorplan check must reject
read_db $::env(CHECK_SOURCE_DB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] && [$db findMaster $twin] ne "NULL"} {
        $inst setDoNotTouch false
        $inst swapMaster [$db findMaster $twin]
    }
}
write_db $::env(CHECK_DB)
