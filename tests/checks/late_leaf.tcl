# a copy of a database in which one lclk register gets its clock through six
# more delay cells, which the clock-tree check must reject for skew and
# insertion delay
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# the first scan register below the lclk controller's leaf buffers
set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_flit_builder* [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "late_leaf: no flit-builder register"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $delay late_leaf_$index]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_leaf_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_leaf: [$register getName] clocked through 6 HB4xp67 cells"
write_db $::env(CHECK_DB)
