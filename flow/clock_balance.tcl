# CLOCK TREE BALANCE
# The tree builder leaves two faults in the compute clock's tree (run record "Clock tree balance"). Some branch
# buffers one level above the leaves drive registers directly beside their leaf buffers, so those registers sit one
# buffer level early. And its latency balancer sizes the delay chain ahead of the free register tree by its own
# estimate, which put the gated subtrees (the moment unit and the configuration banks) about 0.15 ns early. Both are
# mended here, on placement parasitics at the slow corner, before legalization.

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tree_buffer {inst} {
    set name [$inst getName]
    expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match clock_leaf_* $name]}
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isCore] && ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]
        && ![string match sg13g2_*lgcp* [$master getName]]}
}

# The first cell above a register that is not a tree buffer: a clock gate, or "port" for the free tree.
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {![is_tree_buffer $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Clock pins of the core registers under one clock port, grouped by their tree root.
proc clock_groups {port} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $port]] {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        if {$inst eq "NULL" || ![is_register $inst]} continue
        dict lappend groups [tree_root [$inst findITerm CLK]] $pin
    }
    return $groups
}

proc group_arrivals {pins} {
    lmap pin $pins {sta::time_sta_ui [clock_arrival $pin slow]}
}

proc report_clock_groups {port label} {
    sta::worst_slack_cmd max
    set all {}
    dict for {root pins} [clock_groups $port] {
        set arrivals [group_arrivals $pins]
        lappend all {*}$arrivals
        puts [format "clock balance %s: %-44s %5d registers, %.3f to %.3f ns, mean %.3f" $label $root [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    puts [format "clock balance %s: %d registers, skew %.3f ns" $label [llength $all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# LEAF DEPTH
# A register on a branch net that also feeds tree buffers gets a leaf buffer of its own, one per net.
proc equalize_leaf_depth {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set branches 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_tree_buffer $load]} {
                incr branches
            } elseif {[is_register $load]} {
                lappend registers [sta_pin $iterm]
            }
        }
        if {!$branches || ![llength $registers]} continue
        incr count
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $registers \
            -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
    }
    puts "clock balance: $count leaf buffers added"
}

# ROOT DELAY CHAIN
# The delay buffers ahead of the free register tree's root buffer, from the port side.
proc free_tree_chain {port} {
    set root [[ord::get_db_block] findInst clkbuf_regs_0_$port]
    set chain {}
    if {$root eq "NULL"} {
        return $chain
    }
    set net [[$root findITerm A] getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set chain [linsert $chain 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc remove_chain_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# The free tree is moved by whole chain buffers to the shift that gives the least skew over every register of the
# clock, the gated subtrees staying where they are.
proc balance_free_tree {port} {
    sta::worst_slack_cmd max
    set chain [free_tree_chain $port]
    if {[llength $chain] < 2} {
        puts "clock balance: no delay chain ahead of the free tree of $port"
        return
    }
    set first [clock_arrival [get_pins [[lindex $chain 0] getName]/A] slow]
    set last [clock_arrival [get_pins [[lindex $chain end] getName]/X] slow]
    set stage [expr {[sta::time_sta_ui [expr {$last - $first}]] / [llength $chain]}]
    set free {}
    set gated {}
    dict for {root pins} [clock_groups $port] {
        if {$root eq "port"} {
            lappend free {*}[group_arrivals $pins]
        } else {
            lappend gated {*}[group_arrivals $pins]
        }
    }
    if {![llength $free] || ![llength $gated]} return
    set best 0
    set best_skew ""
    for {set removed 0} {$removed < [llength $chain]} {incr removed} {
        set shift [expr {$removed * $stage}]
        set high [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$free] - $shift}] [tcl::mathfunc::max {*}$gated]]
        set low [tcl::mathfunc::min [expr {[tcl::mathfunc::min {*}$free] - $shift}] [tcl::mathfunc::min {*}$gated]]
        set skew [expr {$high - $low}]
        puts [format "clock balance: %d of %d chain buffers removed, %.3f ns each, skew %.3f ns" $removed [llength $chain] $stage $skew]
        if {$best_skew eq "" || $skew < $best_skew - 0.005} {
            set best $removed
            set best_skew $skew
        }
    }
    foreach buffer [lrange [lreverse $chain] 0 [expr {$best - 1}]] {
        remove_chain_buffer $buffer
    }
    puts "clock balance: $best chain buffers removed ahead of the free tree of $port"
}

proc balance_clock_tree {port} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clock_groups $port built
    equalize_leaf_depth
    estimate_parasitics -placement
    balance_free_tree $port
    estimate_parasitics -placement
    report_clock_groups $port balanced
}
