# The long lag bank is moved 100 um down, onto the short bank.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_acc_long.u_macro [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 100000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
