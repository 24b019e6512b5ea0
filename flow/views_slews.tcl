source flow/views_corner.tcl
read_sdc constraints/func.sdc

# INPUT SLEWS
# The slew that the committed driving cells give each input at this corner. The model is written with these slews
# and without the drivers, whose delay the chip times itself.
set output [open $views/work/port_slews_$corner.sdc w]
foreach port [lsort -dictionary [lmap input [all_inputs] {get_full_name $input}]] {
    foreach side {max min} {
        foreach edge {rise fall} {
            set slew [get_property [get_ports $port] slew_${side}_$edge]
            puts $output [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $port]
        }
    }
}
close $output
