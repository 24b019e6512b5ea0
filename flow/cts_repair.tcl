source flow/config.tcl
source flow/libraries.tcl
source flow/memory_hold.tcl
source flow/memory_clock.tcl
source flow/repair_chains.tcl
set build $::env(BUILD_DIR)
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
read_db $::env(REPAIR_INPUT)
source $rc_file
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
set_dont_use $dont_use
estimate_parasitics -placement

# SCAN ENABLE
# Both modes hold scan_en constant by case analysis, so repair_design leaves it unbuffered once the constraints are
# read. Its tree is built here, before they are, to the library's fanout limit of 8.
if {$mode eq "func"} {
    set_max_fanout 8 [current_design]
    repair_design
}

# PORT BUDGETS
# The constraints are read with the tree in place and its parasitics estimated, so that the port delays count from
# the mean clock arrival. OpenSTA takes one reading of them per session, so each mode is repaired in a session of
# its own: setup and hold in func, then hold in shift, where the scan chains are timed.
read_sdc constraints/$mode.sdc

# TIMING REPAIR
if {$mode eq "func"} {
    lead_memory_clocks 0.1 0.22
    buffer_memory_outputs 100
    repair_design
    repair_setup -placement -setup_margin 0.3 -repair_tns 100 -max_buffer_percent 10 -skip_buffer_removal
    repair_memory_hold 0.15 cts
}
repair_timing -hold -hold_margin 0.06 -allow_setup_violations -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(REPAIR_OUTPUT)
