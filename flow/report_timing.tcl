source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
source $rc_file
set_wire_rc -clock -layer Metal4

# PARASITICS
# Routed wires are extracted, global routes and placements are estimated.
set block [ord::get_db_block]
if {[$block designIsRouted 0]} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$stage.spef
    read_spef $build/$stage.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_sdc constraints/$mode.sdc

# SLACK
# Setup counts at the slow corner and hold at both.
set prefix $build/reports/${stage}_$mode
set report [open ${prefix}_timing.txt w]
foreach corner $corners {
    puts $report [format "%-6s %-5s setup_wns_ns %8.3f setup_tns_ns %10.3f hold_wns_ns %8.3f hold_tns_ns %10.3f" \
        $mode $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
puts [exec cat ${prefix}_timing.txt]
