source flow/views_libraries.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# ONE CORNER
# Each timing view is written in a session of its own with only its corner's libraries and parasitics. With several
# corners loaded, the fast model takes the slow corner's clock-to-output and hides hold misses at the chip.
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
