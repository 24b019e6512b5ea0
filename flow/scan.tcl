# Stitches the scan flops into chains by location, once global placement has given every flop a place.
# Chains 0 to 7 take the clk flops and chain 8 the hclk flops, so no chain crosses a domain.

# CLOCK DOMAINS
# A flop belongs to the port that its clock net reaches back to, through buffers, inverters and clock gates.
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

set scan_flops(clk) {}
set scan_flops(hclk) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists scan_flops($domain)]} {
        error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    set box [$inst getBBox]
    lappend scan_flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Each chain covers one band of the core from south to north, and runs east and west in turn along rows of flops,
# so that every hop is short. A synchronizer's first stage never ends a chain, since the chain's output would then
# load a flop that may go metastable. Nor does an SRAM read register, which holds unknown data until the macro's first
# read and would put it on scan_out in functional mode.
proc serpentine {flops row_height} {
    set rows {}
    foreach flop [lsort -integer -index 2 $flops] {
        dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        lappend order {*}[expr {$eastward ? $sorted : [lreverse $sorted]}]
        set eastward [expr {!$eastward}]
    }
    return [lmap flop $order {lindex $flop 0}]
}

proc unsuited_end {inst} {
    return [regexp {(^|\.)u_\w*sync\.stage1_q|(^|\.)read_data_q} [$inst getName]]
}

set band_height [expr {round($scan_row_height * [$block getDbUnitsPerMicron])}]
set chains {}
set clk_flops [lsort -integer -index 1 $scan_flops(clk)]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / $compute_chains))}]
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend chains [serpentine [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $band_height]
}
lappend chains [serpentine $scan_flops(hclk) $band_height]

# STITCHING
# Each scan input is taken off the tie cell that synthesis gave it and joined to the previous flop's output, the
# chain's first flop to scan_in and its last flop to scan_out, which the RTL ties low.
set report [open $build/reports/scan_chains.txt w]
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    for {set index [expr {[llength $flops] - 1}]} {$index > 0 && [unsuited_end [lindex $flops $index]]} {incr index -1} {}
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $previous
    puts $report [format "chain %d  %-4s  %5d flops  first %s  last %s" $chain [expr {$chain < $compute_chains ? "clk" : "hclk"}] \
        [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $report

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    set net [[$inst findITerm [lindex [expr {[[$inst getMaster] getName] eq [lindex $tie_low 0] ? $tie_low : $tie_high}] 1]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
