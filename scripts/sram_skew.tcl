# PARASITICS
# On sign-off's extraction the session holds one corner. Otherwise a routed database is extracted with the flow's
# nominal rules and timed at both corners, and any other is estimated from its placement.
if {[info exists ::env(VIEW_SIGNOFF_OUT)]} {
    source scripts/signoff_view.tcl
    set database $::env(VIEW_DB)
} else {
    source flow/config.tcl
    source flow/libraries.tcl
    set ::clock_tree_built 1
    set database $::env(SKEW_DB)
    read_db $database
    source $rc_file
    set_wire_rc -clock -layer Metal4
    if {[[ord::get_db_block] designIsRouted 0]} {
        define_process_corner -ext_model_index 0 slow
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef [file rootname $::env(SKEW_REPORT)].spef
        read_spef [file rootname $::env(SKEW_REPORT)].spef
    } else {
        estimate_parasitics -placement
    }
    read_sdc constraints/func.sdc
}
source flow/memory_clock.tcl
set limit 0.3

# SKEW
set failures 0
set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-36s %-8s %9s %9s %9s %6s" macro corner early_ns late_ns skew_ns flops]
foreach macro [memories] {
    if {![llength [read_registers $macro]]} {
        puts $report "$macro: no read register found"
        incr failures
        continue
    }
    foreach corner $corners {
        set offsets [read_register_offsets $macro $corner]
        set earliest [tcl::mathfunc::min {*}$offsets]
        set latest [tcl::mathfunc::max {*}$offsets]
        set skew [expr {max(abs($earliest), abs($latest))}]
        puts $report [format "%-36s %-8s %9.3f %9.3f %9.3f %6d" $macro $corner $earliest $latest $skew [llength $offsets]]
        if {$skew > $limit} {
            incr failures
        }
    }
}
puts $report "sram_skew: [expr {$failures ? "FAIL" : "PASS"}] (limit $limit ns, $database, [join $corners {, }])"
close $report
puts [exec cat $::env(SKEW_REPORT)]
exit [expr {$failures > 0}]
