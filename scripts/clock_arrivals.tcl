# CLOCK ARRIVALS BY UNIT
# A report, not a check: the compute clock's nominal arrival (derates removed) at every register at the slow corner,
# grouped by unit, with the twelve latest registers of u_accum and the two clock cells ahead of each. It reads a
# database of the tree stage or later, on placement parasitics (CLOCK_PARASITICS=placement) or on the global route
# stored in it (CLOCK_PARASITICS=grt), so that a change to the tree can be judged before detailed routing. It stops
# with status 1 where the parasitics can't be estimated or a register has no arrival.
#   CLOCK_DB=build/flow/grt.odb CLOCK_PARASITICS=grt openroad -exit -no_init scripts/clock_arrivals.tcl
source flow/config.tcl
source flow/libraries.tcl
source flow/memory_clock.tcl
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
source $rc_file
set_wire_rc -clock -layer Metal4
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
set parasitics [expr {$::env(CLOCK_PARASITICS) eq "grt" ? "-global_routing" : "-placement"}]
if {[catch {estimate_parasitics $parasitics} message]} {
    puts "clock_arrivals: estimate_parasitics $parasitics failed: $message"
    exit 1
}
unset_timing_derate
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set arrivals [dict create]
set accum {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name]} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} {
        puts "clock_arrivals: no clk arrival at $name"
        exit 1
    }
    set arrival [sta::time_sta_ui $arrival]
    set unit [lindex [split $name .] 0]
    dict lappend arrivals [expr {[string match u_* $unit] ? $unit : "others"}] $arrival
    if {$unit eq "u_accum"} {
        lappend accum [list $arrival $name]
    }
}
set all {}
puts [format "%-16s %9s %7s %7s %7s %7s" unit registers min mean max skew]
foreach unit [lsort [dict keys $arrivals]] {
    set list [dict get $arrivals $unit]
    lappend all {*}$list
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    puts [format "%-16s %9d %7.3f %7.3f %7.3f %7.3f" $unit [llength $list] $low \
        [expr {[::tcl::mathop::+ {*}$list] / [llength $list]}] $high [expr {$high - $low}]]
}
puts [format "%-16s %9d %7.3f %7s %7.3f %7.3f" all [llength $all] [tcl::mathfunc::min {*}$all] "" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

puts "latest registers of u_accum: arrival, register, leaf buffer < its driver (leaf input, leaf output)"
foreach row [lrange [lsort -real -decreasing -index 0 $accum] 0 11] {
    lassign $row arrival name
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set leaf [get_name [$driver instance]]
    set upstream [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/A]] -filter "direction == output"]
    puts [format "%7.3f %-40s %s < %s (%.3f, %.3f)" $arrival $name $leaf [get_full_name $upstream] \
        [sta::time_sta_ui [clock_arrival [get_pins $leaf/A] slow]] [sta::time_sta_ui [clock_arrival $driver slow]]]
}
