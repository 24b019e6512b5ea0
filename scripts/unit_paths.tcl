# TIMING VIEW
# On sign-off's extraction the session holds one corner. Otherwise routed timing reads the flow's own extraction at
# slow with the tree propagated, and placed timing estimates wires from the placement with ideal clocks.
if {[info exists ::env(VIEW_SIGNOFF_OUT)]} {
    source scripts/signoff_view.tcl
} else {
    source flow/config.tcl
    source flow/libraries.tcl
    set corner slow
    read_db $::env(UNIT_PATHS_DB)
    set ::clock_tree_built [info exists ::env(UNIT_PATHS_SPEF)]
    read_sdc constraints/func.sdc
    source $rc_file
    if {$::clock_tree_built} {
        read_spef -corner slow $::env(UNIT_PATHS_SPEF)
    } else {
        estimate_parasitics -placement
    }
}
set path_delay [expr {[info exists ::env(UNIT_PATHS_DELAY)] ? $::env(UNIT_PATHS_DELAY) : "max"}]

# WORST PATH OF EACH UNIT
# A unit's paths are those that end at the data inputs of its registers or at its memories' pins. Recovery paths
# into reset pins and the scan chain inputs are left out, since they say nothing of the unit's depth.
set registers [all_registers -cells]
set table [open $::env(UNIT_PATHS_TABLE) w]
puts $table "unit\tslack_ns\tarrival_ns\tstartpoint\tendpoint"
foreach {unit prefix} {whitening u_whiten. lag_product u_lag. accumulate u_accum. cordic u_moment.u_cordic.} {
    set endpoints {}
    foreach cell $registers {
        if {[string first $prefix [get_full_name $cell]] == 0} {
            lappend endpoints {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    foreach cell [get_cells -quiet ${prefix}*] {
        if {[string match RM_* [get_property $cell ref_name]]} {
            lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    if {![llength $endpoints]} {
        puts $table "$unit\t\t\t\t"
        continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay $path_delay -to $endpoints -group_path_count 1 -corner $corner] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts $table "$unit\t\t\t\t"
        continue
    }
    puts $table [format "%s\t%.3f\t%.3f\t%s\t%s" $unit [get_property $worst slack] [get_property [lindex [get_property $worst points] end] arrival] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $table
