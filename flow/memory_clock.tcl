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

# A memory's clock is led, not centred. Its write inputs get delay cells at the pin wherever they miss the macro's
# hold of up to 1.05 ns, and those cells delay the long write paths as much as the short ones, so an earlier A_CLK
# costs the write paths nothing that the hold cells do not give back, and gives the 6.8 ns read path the same time
# (run record "Third routed database"). The read registers are therefore clocked shortly after A_CLK: the pin is
# moved one buffer up its branch of the tree while the latest register is under the given lead, and gets a buffer in
# front of it while the latest register is more than the given limit after it. Routing has
# added up to 0.2 ns on the memory's side, and R8 holds the skew within 0.3 ns.
proc advance_memory_clock {memory} {
    set block [ord::get_db_block]
    set pin [[$block findInst $memory] findITerm A_CLK]
    set net [$pin getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        return 0
    }
    set buffer [[lindex $drivers 0] getInst]
    set inputs [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![[$buffer getMaster] isCore] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        return 0
    }
    set upstream [[lindex $inputs 0] getNet]
    # The upstream net takes one more load, within the library's fanout limit of 8.
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 8} {
        return 0
    }
    $pin disconnect
    $pin connect $upstream
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    return 1
}

proc lead_memory_clocks {lead limit} {
    foreach memory [memories] {
        for {set round 1} {$round <= 8} {incr round} {
            set offsets [read_register_offsets $memory slow]
            set earliest [tcl::mathfunc::min {*}$offsets]
            set latest [tcl::mathfunc::max {*}$offsets]
            puts [format "memory clock: %s round %d, read registers %.3f to %.3f ns after A_CLK" $memory $round $earliest $latest]
            if {$latest > $limit} {
                incr ::memory_clock_buffers
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $memory/A_CLK] \
                    -buffer_name memory_clock_$::memory_clock_buffers -net_name memory_clock_net_$::memory_clock_buffers
                estimate_parasitics -placement
                break
            }
            if {$latest >= $lead || ![advance_memory_clock $memory]} break
        }
    }
    foreach memory [memories] {
        set offsets [read_register_offsets $memory slow]
        puts [format "memory clock: %s, read registers %.3f to %.3f ns after A_CLK" $memory \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
set ::memory_clock_buffers 0
