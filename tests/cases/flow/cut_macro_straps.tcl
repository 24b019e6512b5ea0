# The Metal5 straps and vias over the long lag bank are removed, so its supply pins reach no grid.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_acc_long.u_macro [$inst getName]]} {
        set box [$inst getBBox]
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] eq "Metal5"} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
    }
}
write_db $::env(CASE_OUTPUT)
