# The long lag bank is mirrored, so its pins face up, away from the short bank.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_acc_long.u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
