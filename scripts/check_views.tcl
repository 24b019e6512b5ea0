source flow/views_libraries.tcl
set side $::env(CHECK_VIEWS_SIDE)
set mode $::env(CHECK_VIEWS_MODE)
set corner $::env(CHECK_VIEWS_CORNER)
set table $::env(CHECK_VIEWS_TABLE)

# PORT GROUPS
# The groups are the constraints' own lists, so a port added to the constraints is checked too.
set groups {
    sample_inputs from {$sample_inputs}
    moment_outputs to {$moment_outputs}
    bus_inputs from {$bus_inputs}
    bus_outputs to {$bus_outputs}
    compute_scan_inputs from {$compute_scan_inputs}
    compute_scan_outputs to {$compute_scan_outputs}
    fabric_scan_input from {[get_ports {scan_in[8]}]}
    fabric_scan_output to {[get_ports {scan_out[8]}]}
    compute_reset from {[get_ports rst_n]}
}

proc worst_slack {direction ports side} {
    set worst ""
    foreach path [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Each group's worst slack under the constraints and their derates.
proc write_table {table groups latencies} {
    set output [open $table w]
    dict for {clock latency} $latencies {
        puts $output "latency\t$clock\t[format %.4f $latency]"
    }
    foreach {name direction ports} $groups {
        set ports [uplevel #0 [list subst $ports]]
        foreach {check side} {setup max hold min} {
            puts $output "slack\t$name\t$check\t[llength $ports]\t[worst_slack $direction $ports $side]"
        }
    }
    close $output
}

# The top needs the kit's cells only for the constraints' driving cells.
set ::clock_tree_built 1
foreach lib $libs($corner) {
    if {$side eq "top" && [string match *$sram_name* $lib]} continue
    read_liberty $lib
}

if {$side ne "top"} {
    # ROUTED BLOCK
    # The final database with its own extraction at this corner, under the committed constraints or the views' own.
    read_db $::env(CHECK_VIEWS_DATABASE)
    read_spef $::env(CHECK_VIEWS_SPEF)
    read_sdc [expr {$side eq "block" ? "constraints/$mode.sdc" : $::env(CHECK_VIEWS_SDC)}]
    set latencies {}
    if {$side eq "block"} {
        foreach clock [all_clocks] {
            dict set latencies [get_name $clock] [mean_clock_arrival $clock]
        }
    }
    write_table $table $groups $latencies
    exit 0
}

# ONE-INSTANCE TOP
# The block's LEF and timing model under a top with the same ports and the views' constraints, which the chip stands
# in for.
read_lef $tech_lef
read_lef $::env(CHECK_VIEWS_LEF)
read_liberty $::env(CHECK_VIEWS_LIBERTY)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$::env(CHECK_VIEWS_LEF) has no macro $design"
}
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set top [file rootname $table]_top.v
set output [open $top w]
puts $output "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $output "  [dict get $directions $name] $range$name;"
}
puts $output "  $design block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $top
link_design ${design}_top
read_sdc $::env(CHECK_VIEWS_SDC)
write_table $table $groups {}
