source flow/config.tcl
source flow/libraries.tcl
source flow/memory_hold.tcl
source flow/repair_chains.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_db $build/cts.odb
source $rc_file
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use

# ROUTING RESOURCES
# Signals and clocks stay on Metal1 to Metal5, and TopMetal1 and TopMetal2 are left to the grid and the chip. The
# router holds back less of Metal2 and Metal3 than the placer assumed, because with the placer's figures the channel
# between the two lag banks still overflowed after 30 rounds.
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
foreach {layer adjustment} {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The constraints are read once the clock wires are estimated, since the port budgets follow the clock arrival.
estimate_parasitics -placement
read_sdc constraints/func.sdc
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Sign-off extracts at the maximum RC, 12% above the nominal rules, and lost 0.8 ns against the global route on the
# accumulator's long nets, so long wires are buffered, slew and capacitance get a margin and setup is repaired with
# 0.4 ns in hand. Buffers are never removed, because that undid the capacitance repair on the memories' outputs.
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_setup -global_routing -setup_margin 0.4 -repair_tns 100 -max_buffer_percent 5 -skip_buffer_removal
repair_memory_hold 0.1 grt
repair_timing -hold -hold_margin 0.06 -allow_setup_violations -max_buffer_percent 10
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

# ANTENNAS
# Diodes go in at this stage, so that detailed routing starts from guides that already reach them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::redirectFileBegin $build/reports/grt_area.txt
report_design_area
utl::redirectFileEnd

# SUPPLY PINS
global_connect

write_db $build/grt.odb
