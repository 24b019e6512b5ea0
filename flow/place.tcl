source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/global.odb
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal Metal2-$top_signal_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report [open $build/reports/place_timing.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_tns_ns %.3f" [sta::total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/place_hold.txt
utl::redirectFileBegin $build/reports/place_area.txt
report_design_area
utl::redirectFileEnd

# SUPPLY PINS
# Cells added since the grid was built (ties, repair buffers) join the supply nets here.
global_connect

write_db $build/place.odb
