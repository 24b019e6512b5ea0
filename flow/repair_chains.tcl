# REBUFFER CHAINS
# repair_timing can string rebuffer cells in series on a path that it then fails to mend. On one CORDIC path it left
# 23 of them and missed by 0.36 ns, and the path had 0.12 ns to spare once they were taken out. So after a setup
# repair, every chain of three or more is removed and the repair runs again, for at most two rounds. The last step is
# always a repair: one global route that ended on a removal of 12 cells, with only hold repair after it, finished at
# -0.341 ns where its setup repair had reached -0.082 ns.
proc rebuffer_next {inst} {
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

proc rebuffer_chains {} {
    set followers {}
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            lappend buffers $inst
            set next [rebuffer_next $inst]
            if {$next ne ""} {
                dict set followers [$next getName] 1
            }
        }
    }
    set names {}
    foreach inst $buffers {
        if {[dict exists $followers [$inst getName]]} continue
        set chain [list [$inst getName]]
        for {set next [rebuffer_next $inst]} {$next ne ""} {set next [rebuffer_next $next]} {
            lappend chain [$next getName]
        }
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
        }
    }
    return $names
}

proc remove_rebuffer_chains {parasitics} {
    set chains [rebuffer_chains]
    if {[llength $chains]} {
        puts "repair: [llength $chains] rebuffer cells in chains removed"
        # remove_buffers with no names strips every buffer, the clock tree too.
        remove_buffers {*}$chains
        estimate_parasitics $parasitics
    }
    return [llength $chains]
}

proc repair_setup {parasitics args} {
    repair_timing -setup {*}$args
    for {set round 1} {$round <= 2 && [remove_rebuffer_chains $parasitics]} {incr round} {
        repair_timing -setup {*}$args
    }
}
