# MEMORY INPUT HOLD
# The memories sample their inputs about 1 ns after A_CLK: hold needs up to 1.2 ns and setup is met up to 0.9 ns
# after the edge. An input that misses hold therefore gets delay cells of its own at the macro pin, one per round,
# so that the hold repair does not put them into the logic ahead of it, where they lengthen the setup paths of the
# accumulator and its registers.
set ::memory_hold_cells 0
proc repair_memory_hold {margin stage} {
    set memories [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
    set inputs {}
    foreach memory $memories {
        foreach pin [get_pins $memory/*] {
            if {[get_property $pin direction] eq "input" && [get_name $pin] ne "A_CLK"} {
                lappend inputs $pin
            }
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set late {}
        foreach pin $inputs {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $margin} {
                lappend late $pin
            }
        }
        puts "memory hold: round $round, [llength $late] inputs under $margin ns"
        if {![llength $late]} break
        foreach pin $late {
            incr ::memory_hold_cells
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
                -buffer_name ${stage}_memory_hold_$::memory_hold_cells -net_name ${stage}_memory_hold_net_$::memory_hold_cells
        }
    }
}
