# a copy of a database in which one replay SRAM gets its clock through six
# more delay cells, which the clock-tree check must reject although every
# register is where it was
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

set sram ""
foreach inst [$block getInsts] {
    if {[string match fakeram_256x128* [[$inst getMaster] getName]]} {
        set sram $inst
        break
    }
}
if {$sram eq ""} {
    error "late_sram: no replay SRAM"
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [[$net getFirstOutput] getInst]
set location [$location getLocation]
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $delay late_sram_$index]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_sram_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_sram: [$sram getName] clocked through 6 HB4xp67 cells"
write_db $::env(CHECK_DB)
