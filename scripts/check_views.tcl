source flow/config.tcl
set side $::env(CHECK_VIEWS_SIDE)
set corner $::env(CHECK_VIEWS_CORNER)
set table $::env(CHECK_VIEWS_TABLE)

# PORT GROUPS
# The groups are the constraints' own lists, so a port added to the constraints is checked too.
set groups {
    sample_inputs from {$sample_inputs}
    moment_outputs to {$moment_outputs}
    bus_inputs from {$bus_inputs}
    bus_outputs to {$bus_outputs}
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

# Each group's worst slack under the committed constraints, and again with the derates at 1.0, since
# write_timing_model takes the derates out while it writes and the model carries none.
proc write_table {table groups latencies} {
    set output [open $table w]
    dict for {clock latency} $latencies {
        puts $output "latency\t$clock\t[format %.4f $latency]"
    }
    foreach derate {committed none} {
        if {$derate eq "none"} {
            foreach side {-early -late} {
                set_timing_derate $side -cell_delay 1.0
                set_timing_derate $side -net_delay 1.0
            }
        }
        foreach {name direction ports} $groups {
            set ports [uplevel #0 [list subst $ports]]
            foreach {check side} {setup max hold min} {
                puts $output "slack\t$name\t$check\t$derate\t[llength $ports]\t[worst_slack $direction $ports $side]"
            }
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

if {$side eq "block"} {
    # ROUTED BLOCK
    # The final database with its own extraction at this corner, under the committed constraints.
    read_db $::env(CHECK_VIEWS_DATABASE)
    read_spef $::env(CHECK_VIEWS_SPEF)
    read_sdc constraints/func.sdc
    set latencies {}
    foreach clock [all_clocks] {
        dict set latencies [get_name $clock] [mean_clock_arrival $clock]
    }
    write_table $table $groups $latencies
    exit 0
}

# ONE-INSTANCE TOP
# The block's LEF and timing model under a top with the same ports, which the chip stands in for.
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

# PORT BUDGETS
# The committed budgets count from the block's mean clock arrival at its registers, which the model folds into its
# arcs. Each input delay is therefore read that much later and each output delay that much earlier, at this corner.
set latencies {}
foreach {clock latency} $::env(CHECK_VIEWS_LATENCY) {
    dict set latencies $clock $latency
}
proc shifted_delay {command sign arguments} {
    set option [lsearch -exact $arguments -clock]
    if {$option < 0 || [lsearch -exact $arguments -reference_pin] >= 0} {
        error "$command $arguments: a budget of the top needs -clock and no reference pin"
    }
    set shift [dict get $::latencies [lindex $arguments $option+1]]
    set delay [expr {[lindex $arguments end-1] + $sign * $shift}]
    committed_$command {*}[lreplace $arguments end-1 end-1 $delay]
}
rename set_input_delay committed_set_input_delay
rename set_output_delay committed_set_output_delay
proc set_input_delay {args} { shifted_delay set_input_delay 1 $args }
proc set_output_delay {args} { shifted_delay set_output_delay -1 $args }
read_sdc constraints/func.sdc
write_table $table $groups $latencies
