source flow/common/platform.tcl
read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
    read_lef [cell_lef $vt]
}
read_db $::env(ODB)

# One register's clock pin gets a chain of eight buffers of its own
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} break
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$inst getLocation] x y
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master late_register_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_register_$index]
    [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(OUT)
