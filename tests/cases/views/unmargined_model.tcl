source flow/views_corner.tcl

# NO DERATE MARGINS
# The model as write_timing_model leaves it, whose constraint arcs read the block without on-chip variation.
read_sdc $views/work/model_func_$corner.sdc
read_sdc $views/work/port_slews_$corner.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(CASE_OUTPUT)
