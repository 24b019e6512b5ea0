source flow/config.tcl
set views $::env(VIEWS_DIR)

# BOTH CORNERS LOADED
# The fast model written as the flow times, with the slow corner in the same session.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DATABASE)
foreach corner {slow fast} {
    read_spef -corner $corner $views/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $views/work/model_func_fast.sdc
read_sdc $views/work/port_slews_fast.sdc
write_timing_model -scene fast -library_name ${design}_fast -cell_name $design $::env(CASE_OUTPUT)
