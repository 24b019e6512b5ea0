# SPARE GROUPS
# Groups are spread from the placed registers (specification, "Spare cells and metal ECO"). Each group's cells stand
# in rows at its centre, with every input on the group's own low tie. The spare registers' clocks are tied too: on the
# tree they drew 0.85 mW on the workload (run record "Release 2.1").
set dbu [$block getDbUnitsPerMicron]
set spare_dir $build/spares
file mkdir $spare_dir

proc clock_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# global_connect passes over cells that are kept from change, so each spare joins the supplies as it is made.
proc connect_supplies {cell} {
    foreach supply {VDD VSS} {
        [$cell findITerm $supply] connect [[ord::get_db_block] findNet $supply]
    }
}

# REGISTERS
set registers [open $spare_dir/registers.txt w]
set register_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk hclk}} {
        error "spares: register [$inst getName] is clocked from '$domain'"
    }
    puts $registers [format "%s %.3f %.3f %s" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $domain]
    incr register_count
}
close $registers

# FREE LATTICE POINTS
# A point is free where a row runs and no hard blockage (a halo or a canyon) covers it.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0 || [$blockage getMaxDensity] >= 100.0} {
        lappend hard_blockages [$blockage getBBox]
    }
}
set core [$block getCoreArea]
set pitch [expr {round($spare_lattice * $dbu)}]
set sites [open $spare_dir/sites.txt w]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {![info exists row_spans($row_y)]} continue
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set free 0
        foreach span $row_spans($row_y) {
            if {$x >= [lindex $span 0] + $pitch && $x <= [lindex $span 1] - $pitch} {
                set free 1
            }
        }
        foreach box $hard_blockages {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set free 0
            }
        }
        if {$free} {
            puts $sites [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $sites

# CENTRES
exec python3 flow/spare_spread.py $spare_dir/registers.txt $spare_dir/sites.txt $spare_reach $spare_lattice \
    > $spare_dir/groups.txt

# CELLS
# Three short rows keep every cell of a group within about 15 um of its centre.
set group_rows {
    {flop_clk sg13g2_dfrbpq_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_2}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 antenna sg13g2_antennanp tielo sg13g2_tielo tiehi sg13g2_tiehi}
    {flop_hclk sg13g2_dfrbpq_1}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_area 0.0
set group_count 0
set hclk_groups 0
set groups [open $spare_dir/groups.txt]
while {[gets $groups line] >= 0} {
    lassign $line group centre_x centre_y hclk
    set x0 [expr {round($centre_x * $dbu)}]
    set y0 [expr {[$core yMin] + ((round($centre_y * $dbu) - [$core yMin]) / $row_height) * $row_height}]
    set cells {}
    foreach row_cells [lrange $group_rows 0 [expr {$hclk ? 2 : 1}]] offset {0 -1 1} {
        set width 0
        foreach {suffix master} $row_cells {
            incr width [[[ord::get_db] findMaster $master] getWidth]
        }
        set x [expr {(($x0 - $width / 2) / $site_width) * $site_width}]
        foreach {suffix master} $row_cells {
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$suffix]
            $cell setLocation $x [expr {$y0 + $offset * $row_height}]
            $cell setPlacementStatus PLACED
            connect_supplies $cell
            incr x [[$cell getMaster] getWidth]
            set spare_area [expr {$spare_area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $dbu / $dbu}]
            lappend cells $suffix $cell
        }
    }
    array set member $cells
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$member(tielo) findITerm L_LO] connect $low
    [$member(tiehi) findITerm L_HI] connect $high
    foreach {suffix cell} $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $cell setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    array unset member
    incr group_count
    incr hclk_groups $hclk
}
close $groups

# REVISION TIES
# Each revision bit's tie gets the opposite tie next to it, so that a metal change can move the bit's net across.
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst u_regs.u_revision.u_bit_$bit]
    if {$tie eq "NULL"} {
        error "spares: revision tie u_regs.u_revision.u_bit_$bit is missing"
    }
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        error "spares: revision tie u_regs.u_revision.u_bit_$bit drives nothing"
    }
    set opposite [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $opposite] spare_revision_$bit]
    set location [$tie getLocation]
    $spare setLocation [expr {[lindex $location 0] + [[$tie getMaster] getWidth]}] [lindex $location 1]
    $spare setPlacementStatus PLACED
    connect_supplies $spare
    $spare setDoNotTouch 1
    set spare_area [expr {$spare_area + double([[$spare getMaster] getWidth]) * [[$spare getMaster] getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d registers, %d groups (%d with an hclk register), %.0f um2 with the revision ties" \
    $register_count $group_count $hclk_groups $spare_area]
