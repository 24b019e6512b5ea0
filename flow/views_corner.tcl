source flow/config.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]

# ONE CORNER
# Each timing view is written in a session of its own with only its corner's libraries and parasitics. With several
# corners loaded, the fast model takes the slow corner's clock-to-output and hides hold misses at the chip.
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
