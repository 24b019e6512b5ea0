source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/grt.odb
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
if {![grt::have_routes]} {
    error "grt.odb holds no global route"
}

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/drt_violations.rpt -output_maze $build/logs/drt_maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# A net that the router left over the antenna ratio gets a diode and is routed again, up to three times.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/drt_antennas.txt

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
utl::redirectFileBegin $build/reports/route_area.txt
report_design_area
utl::redirectFileEnd
global_connect

write_db $build/route.odb
