# PARASITICS
# On sign-off's extraction the session holds one corner. Otherwise the database is estimated from its placement at
# the corner given.
if {[info exists ::env(VIEW_SIGNOFF_OUT)]} {
    source scripts/signoff_view.tcl
} else {
    source flow/config.tcl
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(VIEW_DB)
    set ::clock_tree_built 1
    source $rc_file
    estimate_parasitics -placement
    read_sdc constraints/func.sdc
}

# ASSERTION AT THE EDGE
# hresetn asserts asynchronously. It is timed here from the fabric edge that the port budgets count from, with the
# constraints' minimum input delay of 0, through the clear arcs of the registers that it resets, into the state that
# outlives it: the hold registers, the apply request and the hold registers' clock gate. A positive hold slack means
# that a reset falling at or after the edge that completes an APPLY write leaves what that edge captures untouched.
sta::set_preset_clr_arcs_enabled 1

set endpoints {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet {u_config_sync.hold_* u_config_sync.req_q*}] \
        -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
        lappend endpoints $pin
    }
}
set gate_pins [get_pins -quiet u_config_sync.u_hold_gate*/GATE]
set register_count [llength $endpoints]
set endpoints [concat $endpoints $gate_pins]
if {$register_count == 0 || [llength $gate_pins] != 1} {
    puts "reset_window: found $register_count register inputs and [llength $gate_pins] clock gate enables"
    exit 1
}

# The worst slack over the path groups that find_timing_paths returns, in ns.
proc worst_slack {delay} {
    set paths [find_timing_paths -from [get_ports hresetn] -to $::endpoints -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        puts "reset_window: no $delay path from hresetn through a clear arc to the surviving state"
        exit 1
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
}

set hold_slack [worst_slack min]
report_checks -from [get_ports hresetn] -to $endpoints -path_delay min -format full_clock_expanded
puts [format "reset_window: %s, %d register inputs and the hold clock gate, hold slack %.3f ns" \
    $corner $register_count $hold_slack]
if {$hold_slack < 0} {
    puts "reset_window: FAIL, an hresetn falling at the edge that completes an APPLY write can change what it captures"
    exit 1
}
puts "reset_window: PASS"
