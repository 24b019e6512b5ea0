# MEMORY CLOCKS
# The latest arrival of the rising clk edge at a pin, at one corner.
proc clock_arrival {pin corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> found] || $found ne $corner} continue
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# A memory's read registers are the flops named read_data_q that its A_DOUT pins reach; their clock pins are returned.
proc read_registers {memory} {
    set registers {}
    foreach pin [get_pins -quiet [get_fanout -from [get_pins $memory/A_DOUT*] -endpoints_only -flat]] {
        set flop [get_name [$pin instance]]
        if {[string match *read_data_q* $flop]} {
            lappend registers [get_pins $flop/CLK]
        }
    }
    return $registers
}

proc memories {} {
    return [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
}

# The read registers' clock arrivals less the memory's, in ns.
proc read_register_offsets {memory corner} {
    sta::worst_slack_cmd max
    set memory_arrival [clock_arrival [get_pins $memory/A_CLK] $corner]
    return [lmap register [read_registers $memory] {sta::time_sta_ui [expr {[clock_arrival $register $corner] - $memory_arrival}]}]
}

# Where a memory's read registers are clocked on average more than the given time after its A_CLK at the slow
# corner, buffers in front of A_CLK take up the difference, one per round. Routing has added about 0.1 ns on the
# register side of the tree, and the skew to those registers must stay within 0.3 ns.
proc centre_memory_clocks {threshold} {
    foreach memory [memories] {
        # The tree hangs the three accumulator memories on one net of about 800 um, whose slew at A_CLK broke the
        # macro's 0.38 ns limit, so a memory that shares its clock net gets a driver of its own at the pin.
        set clock_pin [[[ord::get_db_block] findInst $memory] findITerm A_CLK]
        if {[llength [[$clock_pin getNet] getITerms]] > 2} {
            set box [$clock_pin getBBox]
            incr ::memory_clock_buffers
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $memory/A_CLK] \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
                -buffer_name memory_clock_$::memory_clock_buffers -net_name memory_clock_net_$::memory_clock_buffers
        }
        for {set round 1} {$round <= 3} {incr round} {
            set offsets [read_register_offsets $memory slow]
            set centre [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
            puts [format "memory clock: %s round %d, read registers %.3f ns after A_CLK" $memory $round $centre]
            if {$centre <= $threshold} break
            incr ::memory_clock_buffers
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $memory/A_CLK] \
                -buffer_name memory_clock_$::memory_clock_buffers -net_name memory_clock_net_$::memory_clock_buffers
        }
    }
}
set ::memory_clock_buffers 0
