# a copy of the floorplan with the die 2 um wider, which the floorplan check
# of the narrow derivative must reject
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $dbu}] [$die yMax]]
write_db $::env(CHECK_DB)
