source flow/views_corner.tcl

# CONSTRAINTS
# The functional constraints without their driving cells and output load, each input at the slew that its driver gave
# it. write_timing_model would count a driver's delay into every arc from its port, and the chip times its own.
read_sdc $views/work/model_func.sdc
read_sdc $views/work/port_slews_$corner.sdc
puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# MODEL
set model $views/work/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
set input [open $model]
set text [read $input]
close $input
set output [open $views/${design}_$corner.lib w]
puts $output "/* Written by flow/views_timing.tcl from the final database at the $corner corner */"
puts -nonewline $output $text
close $output
