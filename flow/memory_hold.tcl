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

# MEMORY READ DATA
# A_DOUT may drive 64 fF. Where a read register stands further than the given distance from its pin, a buffer is
# put at the pin, so that the memory drives only the short wire to it.
proc buffer_memory_outputs {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set far 0
            foreach load [[$iterm getNet] getITerms] {
                set box [$load getBBox]
                if {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin]) > $distance * $dbu} {
                    set far 1
                }
            }
            if {!$far} continue
            incr count
            set net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
                -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
                -buffer_name memory_output_$count -net_name memory_output_net_$count
        }
    }
    puts "memory outputs: $count read data nets buffered at the pin"
}
