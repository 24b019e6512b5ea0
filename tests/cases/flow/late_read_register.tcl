# One read register of the short lag bank is clocked through four delay cells, about 2.5 ns late at the slow corner.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set flop [$block findInst {u_accum.read_data_q\[100\]_reg}]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set delay [odb::dbInst_create $block $master late_clock_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
write_db $::env(CASE_OUTPUT)
