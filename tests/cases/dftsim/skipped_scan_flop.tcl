# The scan input of the 100th flop of chain 3 is taken from the 98th, so the 99th drops out of the chain.
# Buffers and delay cells between the flops are passed through.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set chain {}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
while {[llength $chain] < 100} {
    set next ""
    set through ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [string match {sg13g2_[bd][ul][fy]*} [[[$iterm getInst] getMaster] getName]]} {
            set through [$iterm getInst]
        }
    }
    # The port buffers and the hold cells of the routed netlist stand between flops: the chain runs on through them.
    if {$next eq "" && $through ne ""} {
        set net [[$through findITerm X] getNet]
        continue
    }
    if {$next eq ""} {
        error "chain 3 ends after [llength $chain] flops"
    }
    lappend chain $next
    set net [[$next findITerm Q] getNet]
}

set input [[lindex $chain 99] findITerm SCD]
$input disconnect
$input connect [[[lindex $chain 97] findITerm Q] getNet]
puts "[[lindex $chain 99] getName] now shifts from [[lindex $chain 97] getName]"
write_db $::env(CASE_OUTPUT)
