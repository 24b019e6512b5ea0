source flow/config.tcl
source flow/libraries.tcl
set ::clock_tree_built 1
read_db $::env(SKEW_DB)
source $rc_file
set_wire_rc -clock -layer Metal4
set limit 0.3

# PARASITICS
# A routed database is extracted, any other is estimated from its placement.
if {[[ord::get_db_block] designIsRouted 0]} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
read_sdc constraints/func.sdc

# CLOCK ARRIVALS
# The latest arrival of the rising clock edge at a pin, at one corner.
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

sta::worst_slack_cmd max

# READ REGISTERS
# Each macro's read registers are the flops named read_data_q that its A_DOUT pins reach.
set failures 0
set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-36s %-8s %9s %9s %9s %9s %6s" macro corner a_clk_ns early_ns late_ns skew_ns flops]
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
foreach macro $macros {
    set clock_pin [get_pins $macro/A_CLK]
    set registers {}
    foreach pin [get_pins -quiet [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]] {
        set flop [get_name [$pin instance]]
        if {[string match *read_data_q* $flop]} {
            lappend registers [get_pins $flop/CLK]
        }
    }
    if {![llength $registers]} {
        puts $report "$macro: no read register found"
        incr failures
        continue
    }
    foreach corner $corners {
        set macro_arrival [clock_arrival $clock_pin $corner]
        set offsets [lmap register $registers {expr {[clock_arrival $register $corner] - $macro_arrival}}]
        set earliest [tcl::mathfunc::min {*}$offsets]
        set latest [tcl::mathfunc::max {*}$offsets]
        set skew [expr {max(abs($earliest), abs($latest))}]
        puts $report [format "%-36s %-8s %9.3f %9.3f %9.3f %9.3f %6d" $macro $corner [sta::time_sta_ui $macro_arrival] \
            [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui $skew] [llength $registers]]
        if {[sta::time_sta_ui $skew] > $limit} {
            incr failures
        }
    }
}
puts $report "sram_skew: [expr {$failures ? "FAIL" : "PASS"}] (limit $limit ns, $::env(SKEW_DB))"
close $report
puts [exec cat $::env(SKEW_REPORT)]
exit [expr {$failures > 0}]
